# Top routing settings

# The AXI, BIST and scan pins crowd the channel at the centre of the south
# edge, where global routing left 100 units of overflow on M3 and M5 after
# five extra passes, at 30.7% usage over the block. The overflow is allowed,
# and the extra passes bounded, because the detailed router can take it and
# the routing check judges the result.
set global_route_options {-allow_congestion -congestion_iterations 10}

# Setup repair at global route is left out in this pass. It ran for over
# 20 minutes on 2,483 endpoints into the far tiles (-392 ps on global-route
# parasitics) without closing them, and the worst paths, the root clock
# gates' enables, need an RTL change.
set repair_setup_at_global_route 0
