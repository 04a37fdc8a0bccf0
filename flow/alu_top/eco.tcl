# Top ECO settings

# Repair on the routed top is left out of this pass. Its worst setup paths
# are the root clock gates' enables, clocked about 500 ps after the gates,
# which only an enable register on each gate's branch can fix.
set eco_repair 0
