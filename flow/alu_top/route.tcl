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

# Hold repair at global route stops at 0.3% of the instances in new
# buffers (about 220). In the first run with this placement it closed all
# but 5 of 480 endpoints with 146 buffers in 140 iterations (-9.5 ps left
# at u_cfg_regs.group_word[2]/D), then went on adding about one buffer an
# iteration for 250 more iterations with the worst and total slack
# unchanged. A limit of 200 iterations did not stop it. The option given
# here follows the stage's own -max_buffer_percent and takes its place.
set hold_repair_options {-max_buffer_percent 0.3}
