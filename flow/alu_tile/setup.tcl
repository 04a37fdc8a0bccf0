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
