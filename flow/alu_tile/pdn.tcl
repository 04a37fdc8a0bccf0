# Tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, vertical straps on M5 and horizontal straps on M6.
# The M6 straps are the tile's supply pins and run the full width of the die,
# so the top's M7 straps land on them at any offset.
#
# The M5 straps carry the drop from the M6 straps down to the rails. With
# 0.12 um straps at a 5.4 um pitch, the routed tile dropped 0.79% (VDD) and
# 0.80% (VSS) at the bench's traffic window against the specification's
# 0.6%, worst in the rows beside the pin edge. The same analysis on the
# clock-tree database with that run's cell powers gave 0.86% and 0.77% with
# those straps, 0.55% and 0.56% with 0.216 um straps at 3.6 um, which the grid
# now uses, and 0.49% and 0.52% with 0.216 um straps at 2.7 um (estimates;
# the sign-off run of the routed tile is the measure). At 2.7 um, and with
# 0.408 um straps at 5.4 um (0.56%, 0.50%), the straps leave too few free
# M3 and M5 tracks for the 1,579 pins of the south edge.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 3.6 -offset 2.7
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
