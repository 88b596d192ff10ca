# Repair after global routing works on the worst 5% of the failing endpoints
# only, to bound its run time. The tree's repair has met timing on the
# placement estimate, so few endpoints are expected to fail here.
set ::env(TNS_END_PERCENT) 5

# Delay cells at the hold endpoints that the resizer's repair leaves under the
# margin, once it has run (flow/route_hold.tcl). The hook is named here, with
# the stage's other settings.
set ::env(POST_GLOBAL_ROUTE_TCL) flow/route_hold.tcl
