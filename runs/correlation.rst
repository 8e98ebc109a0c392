Flow against sign-off timing
============================

The flow's repair stage extracts as sign-off does: the kit's rules, the kit's via resistances, and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. Each row below is one database timed by the
flow's own session (flow/back.tcl, flow SDC) and by sign-off. Setup is the worst slack at slow_1p08V_125C, hold the
worst at fast_1p32V_m40C, in ns.

=========  =========================================  =========  =========  ===========  ===========
database   flow parasitics                            flow       flow hold  sign-off     sign-off
                                                      setup                 setup        hold
=========  =========================================  =========  =========  ===========  ===========
route-06   kit's rules, unscaled, database vias       -0.216     -0.056     -0.557       -0.022
route-06   sign-off's own SPEF per corner             -0.557     -0.034     -0.557       -0.022
=========  =========================================  =========  =========  ===========  ===========

On route-06 the flow's timer gives sign-off's setup slack exactly once it reads sign-off's parasitics, so the whole
setup gap of 0.341 ns came from the extraction. Hold reads 12 ps worse in the flow, which keeps the SRAMs' m55C
view at the fast corner (they have no m40C view). The repair stage therefore keeps small margins: 0.05 ns for setup
and 0.03 ns for hold.
