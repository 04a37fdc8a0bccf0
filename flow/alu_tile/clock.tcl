# Tile clock tree

# Estimate clock wires on the layer of the tree's trunks, not at the
# platform's default clock RC, which is two and a half times as resistive
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree from the clock pin through the root gate, which the
# floorplan fixed right behind the pin. Non-default rules are left off,
# because repair after the tree stops on them with ODB-0445. Dummy loads
# are left off too, because each would be a cell whose output drives
# nothing in the final netlist.
clock_tree_synthesis \
  -root_buf [cell_name $clock_root_buffer $clock_vt] \
  -buf_list [lmap base $clock_buffers {cell_name $base $clock_vt}] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

