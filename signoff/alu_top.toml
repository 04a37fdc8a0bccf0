# Aabenraa-ALU top level

include = "signoff/alu_top.limits.toml"
design = "designs/alu_top.json"

# Instruction SRAM, simulated by the bench's model with its stuck bit
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# Scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-output gates are added by the flow after placement"
