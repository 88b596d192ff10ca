# Before the placement's design repair: a fanout limit, for the flow only.
# In run route-first a BUFx24 and a BUFx10 from this repair drove 112 and 108
# gates; on the routed layout their far pins reached 328 to 353 ps of slew
# against the 320 ps limit, and the wire of the first led the worst setup path
# (-42.2 ps at SS). flow/cts.tcl sets the limit again for the repairs after
# the tree and after global routing.
set_max_fanout 24 [current_design]
