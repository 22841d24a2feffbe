# Nets whose wires the first mend stage of ECO A removes, so that its route takes them again (eco/mend.tcl).
# Run A5's sign-off routing check (runs/a5_eco_a_layout.rst) found a corner spacing on M4 at (230.863, 71.316) um
# between the held clock wire of clknet_0_clk and the signal net net5893, where the revision's detailed route,
# with that clock wire held as FIXED, had reported no marker. Both are routed again, so that the router sees both.
clknet_0_clk net5893
