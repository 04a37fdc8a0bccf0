# Top routing settings

# The AXI, BIST and scan pins crowd the channel at the centre of the south
# edge, where global routing left 100 units of overflow on M3 and M5 after
# five extra passes, at 30.7% usage over the block. The overflow is allowed,
# and the extra passes bounded, because the detailed router can take it and
# the routing check judges the result.
set global_route_options {-allow_congestion -congestion_iterations 10}
