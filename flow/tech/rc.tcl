# Wire values before routing are fitted to an extracted layout of this block by fit_rc.tcl (make fit-rc)
# and kept in the generated file below.
set fitted_rc rc_fitted.tcl

# Signals route on M2 and up, so M1 carries no routed wire to fit. It keeps the platform's resistance and takes
# the capacitance of M3, whose pitch and width it shares, since the platform's placeholder would make M1 wires free.
set capacitance_like {M1 M3}

# power only, without resistance in the platform, which stops the drop analysis
set resistance_from_rules {M8 M9}
