# Top routing settings

# The first route after the tree left 53 units of overflow at the south end
# of the middle channel (runs/008). The channels now hold no cells and the
# south pins are spread, so no overflow is expected; the overflow is still
# allowed, with ten extra passes, so that the stage reports it, and a route
# with overflow is stopped by hand before detailed routing.
set global_route_options {-allow_congestion -congestion_iterations 10}

# Setup repair at global route is left out in this pass. It ran for over
# 20 minutes on 2,483 endpoints into the far tiles (-392 ps on global-route
# parasitics) without closing them (runs/008).
set repair_setup_at_global_route 0

# This pass routes the top in detail straight from its first global route,
# without slew or hold repair there, to reach a routed top, its GDS and its
# sign-off figures before the clock tree is reworked. Slew repair at global
# route took 11 minutes (1,195 slew and 8 capacitance misses); hold repair
# closed all but 5 of 480 endpoints with 146 buffers and then added about one
# buffer an iteration with no gain, until its buffer limit (0.3% of the
# instances, 201 buffers) stopped the stage with RSZ-0060. Each repair also
# asks for a second global route of 12 minutes.
set repair_design_at_global_route 0
set repair_hold_at_global_route 0
set hold_repair_options {-max_buffer_percent 0.3}
