# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef build/ktp_engine/views/ktp_engine.lef
read_def build/ktp_top/final.def

# OVERFLOW MARKERS
# Each gcell edge that the global router's last pass left over its adjusted
# capacity gets a 24 um box, since a gcell itself is too small to see here.
# Rulers are drawn only with the GUI up, so this script runs under -gui offscreen.
set report [open build/ktp_top/reports/congestion.rpt]
set markers 0
set half 12.0
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set left [expr {($x0 + $x1) / 2 - $half}]
    set right [expr {($x0 + $x1) / 2 + $half}]
    set bottom [expr {($y0 + $y1) / 2 - $half}]
    set top [expr {($y0 + $y1) / 2 + $half}]
    gui::add_ruler $left $bottom $right $bottom "" "" 0
    gui::add_ruler $right $bottom $right $top "" "" 0
    gui::add_ruler $right $top $left $top "" "" 0
    gui::add_ruler $left $top $left $bottom "" "" 0
    incr markers
  }
}
close $report
puts "overflow markers: $markers"

# STRIP
set block [ord::get_db_block]
set strip_bottom 0.0
set strip_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ktp_engine"} {
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
      set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set strip_top [expr {min($strip_top, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
}
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
save_image -width 1400 -area [list 0 [expr {$strip_bottom - 10}] $width [expr {$strip_top + 10}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Instances/Physical/* false} doc/images/ktp_top_congestion.png
exit
