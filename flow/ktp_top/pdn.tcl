# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps over the strip, and TopMetal2 straps across the
# whole die that are fed from their west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 45.92 -offset 22.96
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ENGINE GRID
# The die-wide TopMetal2 straps cross the engines' TopMetal1 supply pins and only
# the vias are added here. Straps of the engine grid itself left the ground pins
# of the mirrored engines without vias.
define_pdn_grid -name engine -macro -cells $engine_master -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# Metal5 straps cross the memories' vertical Metal4 supply bars and meet the
# TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells [list $buffer_master $table_master] -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 22.68 -offset 11.34
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
