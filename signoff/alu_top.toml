# Aabenraa-ALU top level

include = "signoff/alu_top.limits.toml"
design = "designs/alu_top.json"
# axi_clk is clk divided by two outside the block, rising with every second
# clk edge, so paths between the two are timed as ordinary paths
related_clocks = [["clk", "axi_clk"]]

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

# Netlist and layout of the flow; the layout is the placed database until the
# top is routed
[files]
synth = "build/alu_top/1_synth.v"
odb = "build/alu_top/3_place.odb"

# Modes, each read from the one constraint file
[[mode]]
name = "func"
sdc = ["flow/alu_top/constraints/alu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/alu_top/constraints/alu_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/alu_top/constraints/alu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/alu_top/constraints/alu_top.sdc"]

# The hardened tile, by its views
[[macro]]
name = "alu_tile"
lef = "build/alu_tile/views/alu_tile.lef"
gds = "build/alu_tile/6_final.gds"
lib = { slow = "build/alu_tile/views/alu_tile_SS.lib", typical = "build/alu_tile/views/alu_tile_TT.lib", fast = "build/alu_tile/views/alu_tile_FF.lib" }

# Both reset pins meet two-flop synchronizers of their own clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronized by two flip-flops of its own clock"

# In the scan modes scan_mode lets each reset pin drive its synchronized reset
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "the tester drives the reset pins in step with the clocks while scan_mode bypasses the synchronizers"
