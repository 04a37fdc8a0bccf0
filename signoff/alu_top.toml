# Aabenraa-ALU top level

include = "signoff/alu_top.limits.toml"
design = "designs/alu_top.json"

# Instruction SRAM, simulated by the bench's model with its stuck bit
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]
