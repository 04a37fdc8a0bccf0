# Top: parasitics ahead of the constraints
# The port budgets count from the register nearest clk's mean arrival, which
# the constraints choose when they are read (at_mean_arrival). Read before
# any parasitics, as the stages read them until now, the choice fell on
# arrivals without wires: on the clock-tree database of this pass it was
# hdr_out_data[159], 74 ps after the mean of the placement estimate at the
# slow corner, which took 74 ps from every input's budget and gave it to
# every output's, and hid input hold misses from the repairs. Sign-off reads
# the extracted parasitics first. The route stage estimates them from the
# placement; the ECO and final stages read the stage before's extraction
# (early_spef) at each corner.
if {$early_spef eq ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach corner $repair_corners {
    read_spef -corner $corner $early_spef
  }
}
