source constraints/func.sdc

# A limit below the slews of the tree, so that the clock slew check fails.
set_max_transition -clock_path 20 [get_clocks {core_clk mc_clk}]
