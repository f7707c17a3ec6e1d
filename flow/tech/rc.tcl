# Wire values before routing start from the platform's correlated set (setRC.tcl), with the changes below.
# The correlation of the first routed layout replaces them.

# M1 has the pitch and width of M3, and the platform's placeholder capacitance would make M1 wires free
set capacitance_like {M1 M3}

# power only, without resistance in the platform, which stops the drop analysis
set resistance_from_rules {M8 M9}

# The tree is built on M5 and above, at 19 ohm/um, where the platform's estimate for clock wires is 51.
set clock_layer M5
