# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
# A grade's pictures carry its suffix.
set suffix [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
read_lef build/ktp_engine$suffix/views/ktp_engine.lef
read_def build/ktp_top$suffix/final.def
file mkdir doc/images

# WHOLE DIE
# Supply straps and fill hide the logic at this scale.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} doc/images/ktp_top$suffix.png

# CLOCK NETWORK
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} doc/images/ktp_top${suffix}_clock.png
