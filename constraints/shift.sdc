# SHIFT CROSSINGS
# Sign-off reads this after the main constraints in shift mode only. The chains
# never pass from clk_reg to clk, because the clk_reg flops end chain 11, so
# every path from clk_reg to clk while shifting ends at a functional D input,
# which a scan flop ignores while scan_en is high. These paths keep their
# setup check and lose the hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
