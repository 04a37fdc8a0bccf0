# Aabenraa-ALU tile

include = "signoff/alu_tile.limits.toml"
design = "designs/alu_tile.json"

# Instruction SRAM of the top, where the bench tests the tile
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# Netlist and layout of the flow; the layout is the placed database until the
# route stage lands
[files]
synth = "build/alu_tile/1_synth.v"
odb = "build/alu_tile/3_place.odb"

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

# Scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-output gates are added by the flow after placement"
