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

# Slew and capacitance are repaired at global route, with the margins of the
# common script: the pass without it (runs/012) left 1,067 slew misses at
# global route, the worst 967 ps at a spine gate's test enable, for sign-off
# to report. The repair took 11 minutes there (1,195 slew and 8 capacitance
# misses) and asks for a second global route of about 13 minutes.
#
# Hold repair at global route stays out: it closed all but 5 of 480
# endpoints with 146 buffers and then added about one buffer an iteration
# with no gain, until its buffer limit (0.3% of the instances, 201 buffers)
# stopped it with RSZ-0060 (runs/012).
set repair_design_at_global_route 1
set repair_hold_at_global_route 0
set hold_repair_options {-max_buffer_percent 0.3}
