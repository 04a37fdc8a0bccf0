# alu_top settings

set top_module alu_top

# Views of the hardened tile and the SRAM
set tile_views [setting TILE_VIEWS build/alu_tile/views]
set sram_lef $platform_dir/lef/fakeram7_64x256.lef
set sram_lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set macro_lefs [list $sram_lef $tile_views/alu_tile.lef]
set macro_libs [dict create]
foreach corner {SS TT FF} {
  dict set macro_libs $corner [list $sram_lib $tile_views/alu_tile_$corner.lib]
}

# Synthesis
# The tile and the SRAM are black boxes, read as cells of their slow-corner Liberty, whose ports are
# those of the tile's RTL.
set rtl_files [setting RTL_FILES [list \
  rtl/alu_pkg.sv \
  rtl/clock_gate.sv \
  rtl/reset_sync.sv \
  rtl/slot_merge.sv \
  rtl/sram_64x256.sv \
  rtl/imem.sv \
  rtl/cfg_regs.sv \
  rtl/axi_slave.sv \
  rtl/mbist_ctrl.sv \
  rtl/alu_top.sv]]
set top_parameters {}
set blackboxes {}
set synth_args [setting SYNTH_ARGS {}]
set vt_flavours [setting VT_FLAVOURS {LVT RVT SLVT}]

# Give ABC 450 ps of the 833 ps period at the slow corner, since the spine's paths are mostly wire
set abc_delay [setting ABC_DELAY 450]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Constraints, read from the floorplan on, in the flow's own mode
set sdc_file flow/alu_top/constraints/alu_top.sdc
set sdc_mode flow

# Die on the bump grid, 10 x 6 pitches of 50 um
set bump_pitch 50.0
set die_bumps_x 10
set die_bumps_y 6
set core_margin 2.16
set tap_distance 25

# Tiles, found by master and numbered from the instance name (g_tile[t].u_tile, with or
# without the netlist's escapes)
set tile_master alu_tile
set tile_pattern {g_tile\\?\[(\d+)\\?\]}
set tile_channel_min 2.0
set tile_channel_max 12.0

# SRAMs, numbered by memory and macro (g_imem[m].u_imem.g_macro[k].u_sram.u_macro)
set sram_master fakeram7_64x256
set sram_pattern {g_imem\\?\[(\d)\\?\].*g_macro\\?\[(\d)\\?\]}
set sram_pair_gap 20.0

# Input bank at the west end of the spine, output bank at the east end, found by register name
set bank_width 20.0
set input_bank {in_header* in_adata* *.u_imem.read_address* *.u_imem.read$* u_in_gate.*}
set output_bank {hdr_out_data* u_out_gate.*}

# Keep-out around every macro
set macro_halo 1.08

# Tiles lie on the common grid of the placement sites and the M3, M5 and M7 tracks
set macro_grid 1.728

# Power grid
# The M7 straps are the only feed points of the M1 and M2 rails, and the
# rows beside the tiles' pin edges hold about ten times the average power
# density. An estimate of the fourth pass's placed grid with the powers of
# runs/013 dropped 36 to 46 mV in those rows at 17.28 um for each net,
# almost all of it along the rails between straps. At 10.37 um (ten straps
# a column pitch) that part falls by a factor of about 2.8, which still
# leaves about 13 to 16 mV there against the 12.6 mV of the 1.8% limit.
# At 5.76 um (eighteen straps a column pitch; the next pitch on the 0.128 um
# grid of both nets' tracks) the drop along a rail, which grows with the
# square of the distance between straps, falls by a further factor of
# about 3.2. The straps are half as wide as at 10.37 um, so that M7 and the
# M3 to M6 landing pads of the rail vias take no more room than before
# (0.288 um a strap, 36 a column pitch, against 0.544 um and 20).
set m7_max_pitch 6.0
set m7_width 0.288
# M8 and M9 carry power only, so each is a mesh of straps of both nets,
# eight pairs to a bump pitch (6.25 um), VDD 1.6 um below each bump row or
# column's centre line and VSS 3.125 um after each VDD strap. Three straps
# of each net pass under every 16 um pad. The third pass had two pairs a
# bump pitch on each layer and dropped 16.7% (VDD) and 19.2% (VSS) at
# sign-off (runs/013), 2.3% to 3.3% already at the tiles.
# The straps are 2.0 um wide, the deck's widest on M8 and M9 (M8.W.5,
# M9.W.5), which leaves 1.125 um between nets against the 1.0 um that long
# edges need (M8.S.8). In an estimate of the fifth pass's placed top
# (scripts/ir_estimate.tcl), the meshes at 1.6 um carried about nine
# tenths of the drop (median 13.0 mV, 0.8 mV with M8 and M9 lossless).
set mesh_pair_pitch 6.25
set mesh_vdd_offset -1.6
set mesh_pair_spacing 3.125
set bump_strap_width 2.0
set bump_pad 16.0

# Pins
set pin_depth 0.4

# Scan: 15 chains of clk on scan_in[46:32], one of axi_clk on scan_in[47]
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains [list [list clk 32 15] [list axi_clk 47 1]]
set scan_exclude {}
set scan_out_gate AND2x2

# Placement
set place_density [setting PLACE_DENSITY 0.45]
# The spine routes with no overflow at the first placement (global route at
# 29.6% usage), and routability-driven placement of 45,000 cells among ten
# macros and eight tiles did not finish in 33 minutes, so it is off
set place_routability 0
set place_padding 0
# Repeaters at least every 100 um on the long nets. The fourth pass's
# repairs on placement parasitics left 3,481 slew misses that global-route
# parasitics showed, 1,469 of them at tile input pins, worst 911 ps
# (runs/017): the placement estimate falls short of the routed wires.
set place_max_wire_length 100
# The channels between the tiles hold no cells, but global placement and
# repair put some there, up to 49 um from the spine. The legalizer's default
# reach (500 sites and 100 rows, 27 um) left 45 of them unplaced.
set legalize_options {-max_displacement {2000 250}}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Stage inputs beyond the common ones
set stage_inputs [dict create floorplan [list flow/alu_top/ir_feeds.tcl] \
  cts [list flow/alu_top/clock_balance.tcl] \
  route [list flow/alu_top/tile_strips.tcl flow/alu_top/clock_balance.tcl] eco [list flow/alu_top/tile_strips.tcl]]

# Buffer of every port that meets logic directly, set ahead of the tree
set port_buffer BUFx2

# Clock trees, from the first Vt. The tiles are sinks whose insertion delay
# the tree builder reads from their views. The SRAMs are
# taken as register sinks. The tree is built and balanced with clock wires
# estimated on clock_wire_layer, then balanced again at global route.
set clock_vt [lindex $vt_flavours 0]
set clock_root_buffer BUFx12
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_wire_layer M5

# Timing repair at the slow and the fast corner
set repair_corners {SS FF}
set setup_margin [setting SETUP_MARGIN 10]
set hold_margin [setting HOLD_MARGIN 10]
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_buffer_percent 20

# Routing: signals up to M7, fill of every Vt in every row. Global routing
# keeps half of M2 and less of each higher layer for the detailed router. On
# the tile this took a third of the detailed router's first-pass violations
# (19,269 against 27,338).
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set fill_cells {FILLERxp5 FILLER}

# GDS: the tile's own layout, and the SRAM as a black box, since the
# platform ships no layout for it
set macro_gds [list build/alu_tile/6_final.gds]
set macro_without_gds [list $sram_master]
dict set stage_inputs finish $macro_gds

# Hand-off views, from the final database and its parasitics
set views_source [setting VIEWS_SOURCE 6_final]
dict set stage_inputs views [list $build_dir/$views_source.odb $build_dir/$views_source.spef]
