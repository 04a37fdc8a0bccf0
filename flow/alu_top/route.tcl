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

# Legalize the repair's buffers with the level's reach (legalize_options in
# setup.tcl), as the placement and clock-tree stages do: buffers on the
# nets from the south pins can land in the blocked channels, far from a
# free row. The route stage calls detailed_placement without options, so it
# is wrapped here for this level only.
if {[info commands ::detailed_placement_without_options] eq ""} {
  rename ::detailed_placement ::detailed_placement_without_options
  proc ::detailed_placement {args} {
    ::detailed_placement_without_options {*}$::legalize_options {*}$args
  }
}
