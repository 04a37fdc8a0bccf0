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

# Hold repair at global route stops after 200 of its iterations. In the
# first run with this placement it closed all but 5 of 480 endpoints within
# 140 iterations (-9.5 ps left at u_cfg_regs.group_word[2]/D), then added
# 340 buffers over 330 more iterations without changing the worst or total
# slack, and was stopped.
set hold_repair_options {-max_iterations 200}
