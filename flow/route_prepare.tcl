# Repair after global routing works on the worst 5% of the failing endpoints
# only, to bound its run time. The tree's repair has met timing on the
# placement estimate, so few endpoints are expected to fail here.
set ::env(TNS_END_PERCENT) 5
