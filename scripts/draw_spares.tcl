# Pictures of the spare groups at both levels, each level in a session of its own.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set level $::env(SPARE_LEVEL)
if {$level eq "ktp_engine"} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
} else {
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_lef build/ktp_engine/views/ktp_engine.lef
}
read_def build/$level/final.def
file mkdir doc/images

# SPARES
select -type Inst -name spare_* -highlight 0
set count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { string match spare_* [$inst getName] }] 1]]
puts "spare cells highlighted: $count"
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} \
  [file normalize doc/images/${level}_spares.png]
exit
