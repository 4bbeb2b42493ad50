# SUPPLY NETS
# The banks' array supply joins VDD, so the engine has one supply and one ground.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 vertical straps, joined by via stacks. The TopMetal1
# straps run to the die edge and are the engine's supply pins for the top.
# Metal5 straps stay over the banks: in the logic they run parallel to the rails
# and their pads cut off every ground rail stack.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 45.92 -offset 22.96 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins are vertical Metal4 bars. Horizontal Metal5 straps cross
# them and meet the TopMetal1 straps above.
define_pdn_grid -name bank -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 22.68 -offset 11.34
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
