# Once the port delays take a reference pin, the timer counts the inputs that
# drive nothing (spare bits of asc_meas_data and apb_paddr) as ends without a
# constraint. The constraints are judged complete at placement, before the tree.
check_run -allow STA-9764 {placement power_grid clocked}
