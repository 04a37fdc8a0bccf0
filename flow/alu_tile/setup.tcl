# Tile settings

set top_module alu_tile

# Synthesis
set rtl_files [list \
  rtl/alu_pkg.sv \
  rtl/clock_gate.sv \
  {*}[lsort [glob -nocomplain rtl/tile_*.sv]] \
  rtl/alu_tile.sv]
set top_parameters {}
if {[setting SOURCE_REACH ""] ne ""} {
  dict set top_parameters SOURCE_REACH $::env(SOURCE_REACH)
}
set vt_flavours [setting VT_FLAVOURS {LVT RVT SLVT}]
set blackboxes {}
set macro_lefs {}
set macro_libs [dict create SS {} TT {} FF {}]
set synth_args [setting SYNTH_ARGS {-extra-map +/choices/kogge-stone.v}]

# Give ABC 450 ps of the 833 ps period at the slow corner, which leaves room
# for wires, setup and uncertainty
set abc_delay [setting ABC_DELAY 450]

# Keep to flops with a scan twin, and leave scan flops and gates to the flow
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Constraints, read from the floorplan on
set sdc_file [setting SDC_FILE flow/alu_tile/constraints/alu_tile.sdc]

# Floorplan
set core_utilization [setting CORE_UTILIZATION 0.50]
set aspect_ratio [setting ASPECT_RATIO 2.0]
set core_margin 1.08
set pin_layers {M3 M5}
set pin_keepout 0.1
set tap_distance 25

# Scan: one domain, four chains on scan_in[3:0] and scan_out[3:0]
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains [list [list clk 0 [setting SCAN_CHAINS 4]]]
set scan_exclude {}
set scan_out_gate AND2x2

# Placement
set place_density [setting PLACE_DENSITY 0.60]
set place_padding 0
set min_routing_layer M2
set max_routing_layer M6
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Buffer of every port that meets logic directly, set ahead of the tree
set port_buffer BUFx2

# Clock tree, from the first Vt, with port delays counted from the built tree
set clock_vt [lindex $vt_flavours 0]
set clock_root_buffer BUFx12
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_wire_layer M5
set min_clock_layer M4

# Timing repair at the slow and the fast corner. Hold keeps 10 ps in hand,
# because the top's flat timing sees the tile's hold a few ps worse than the
# tile alone.
set repair_corners {SS FF}
set setup_margin [setting SETUP_MARGIN 10]
set hold_margin [setting HOLD_MARGIN 10]

# Every input has a hold check against the mean clock arrival with no
# minimum delay outside, so about 1,500 paths need delay. Hold repair may
# use the platform's delay cells, which the placement's dont-use list bars.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_buffer_percent 50

# Routing: signals on the placement's layers up to M6, fill of the first Vt
# in every row. Global routing keeps half of M2, 30% of M3, 20% of M4 and 10%
# of M5 and M6 for the detailed router. On one clock-tree database this cut
# the router's first pass from 27,338 violations (a fifth of every layer
# kept) to 19,269, with no overflow.
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}
set fill_cells {FILLERxp5 FILLER}

# Views for the top, from the final database unless VIEWS_SOURCE names an
# earlier stage (4_cts lets the top start before the tile is routed)
set views_source [setting VIEWS_SOURCE 6_final]
set stage_inputs [dict create \
  views [list $build_dir/$views_source.odb]]
