# Bad input for make check-insertion: every path of the functional constraints is
# made false, so the clocks still reach every sink but the timer finds no path, and
# the check must fail on the missing flat figures.
source constraints/ktp_top_func.sdc
set_false_path -from [all_clocks] -to [all_clocks]
