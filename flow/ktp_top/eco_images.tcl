# Pictures of the ECO'd top around the change: the spares that the ECO used, and
# the clock nets whose wires its router moved (both listed in the ECO's reports).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
set level $::env(ECO_IMAGE_LEVEL)
set eco_build build/${level}_eco
read_lef build/$::env(ECO_IMAGE_ENGINE)/views/ktp_engine.lef
read_def $eco_build/final.def
file mkdir doc/images

# AREA
# The used spares' bounding box with 30 um around it.
set block [ord::get_db_block]
set used {}
set names [open $eco_build/reports/spares_used.txt]
while {[gets $names name] >= 0} {
  if {$name ne ""} {
    lappend used $name
  }
}
close $names
set xs {}
set ys {}
foreach name $used {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
if {![llength $xs]} {
  puts "no used spare in $eco_build/reports/spares_used.txt"
  exit 1
}
set margin [ord::microns_to_dbu 30]
set area [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
puts "area $area um"

# USED SPARES
foreach name $used {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} [file normalize doc/images/${level}_eco.png]
gui::clear_highlights -1
gui::clear_selections

# CLOCK NETS WITH MOVED WIRES
set report [open $eco_build/reports/eco.txt]
set moved 0
while {[gets $report line] >= 0} {
  if {[lindex $line 0] eq "~"} {
    select -type Net -name [lindex $line 1] -highlight 1
    incr moved
  }
}
close $report
puts "clock nets with moved wires highlighted: $moved"
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} [file normalize doc/images/${level}_eco_clock.png]
exit
