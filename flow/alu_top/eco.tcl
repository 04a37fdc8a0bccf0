# Top ECO settings

# Repair on the routed top is left out of this pass. Setup repair on the
# top's global-route parasitics ran for over 20 minutes on about 2,500
# endpoints into the far tiles without converging (runs/008), and the top's
# misses come from the clock tree's spread between branches, which repair
# can't mend: the input bank's registers sit about 150 ps before the mean
# arrival that the port budgets count from. The root clock-gate enables
# meet after the clock-tree stage's repair (spine gate +43.8 ps at the slow
# corner on the clock-tree database of runs/007).
set eco_repair 0
