# Aabenraa-ALU tile

include = "signoff/alu_tile.limits.toml"
design = "designs/alu_tile.json"

# Instruction SRAM of the top, where the bench tests the tile
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# Netlist, final database and GDS of the flow
[files]
synth = "build/alu_tile/1_synth.v"
odb = "build/alu_tile/6_final.odb"
gds = "build/alu_tile/6_final.gds"

# Modes, each read from the one constraint file
[[mode]]
name = "func"
sdc = ["flow/alu_tile/constraints/alu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/alu_tile/constraints/alu_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/alu_tile/constraints/alu_tile.sdc"]

# Scan flops, chains and the scan output gates are added by the floorplan and
# placement stages
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops, stitched and the scan outputs gated after synthesis"

# Port budgets of the tile, derived from the top floorplan in the tile's SDC
[[timing.port]]
name = ["in_*", "clk_en", "scan_en", "scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["out_result*", "scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
