# Functional constraints of the 1.2 GHz speed grade
# The block's functional constraints with core_clk at 833 ps and the crossings that core_clk launches
# bounded at 700 ps (specification, 1.2 GHz speed grade). Every other line is the block's, so that a
# change there reaches both grades.
set core_clk_period 833
set core_crossing_bound 700
source constraints/func.sdc
unset core_clk_period core_crossing_bound
