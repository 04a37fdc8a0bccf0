# Aabenraa-ALU top level

include = "signoff/alu_top.limits.toml"
design = "designs/alu_top.json"
# axi_clk is clk divided by two outside the block, rising with every second
# clk edge, so paths between the two are timed as ordinary paths
related_clocks = [["clk", "axi_clk"]]
# About 58,000 placed cells of the top's own beside eight tiles and ten SRAMs:
# every tool gets four times its usual time
patience = 4

# Instruction SRAM, simulated by the bench's model with its stuck bit
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# The AXI slave answers OKAY (00) or SLVERR (10) only, so bit 0 of both
# response channels is held at 0
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only; EXOKAY and DECERR, the codes with bit 0 set, are never sent"

# Registers are 32-bit words: the slave decodes address bits 11 to 2
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset in address bits 1 and 0 is not decoded"

# Scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-output gates are added by the flow after placement"

# Netlist, final database and GDS of the flow
[files]
synth = "build/alu_top/1_synth.v"
odb = "build/alu_top/6_final.odb"
gds = "build/alu_top/6_final.gds"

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

# Peak workload of the bench, and the package bumps' feed points on the M9
# straps under their pads, written by flow/alu_top/ir_feeds.tcl
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
  ["M9", 27.000, 19.000],
  ["M9", 27.000, 23.000],
  ["M9", 27.000, 27.000],
  ["M9", 27.000, 31.000],
  ["M9", 19.000, 19.000],
  ["M9", 19.000, 23.000],
  ["M9", 19.000, 27.000],
  ["M9", 19.000, 31.000],
  ["M9", 27.000, 119.000],
  ["M9", 27.000, 123.000],
  ["M9", 27.000, 127.000],
  ["M9", 27.000, 131.000],
  ["M9", 19.000, 119.000],
  ["M9", 19.000, 123.000],
  ["M9", 19.000, 127.000],
  ["M9", 19.000, 131.000],
  ["M9", 27.000, 219.000],
  ["M9", 27.000, 223.000],
  ["M9", 27.000, 227.000],
  ["M9", 27.000, 231.000],
  ["M9", 19.000, 219.000],
  ["M9", 19.000, 223.000],
  ["M9", 19.000, 227.000],
  ["M9", 19.000, 231.000],
  ["M9", 77.000, 69.000],
  ["M9", 77.000, 73.000],
  ["M9", 77.000, 77.000],
  ["M9", 77.000, 81.000],
  ["M9", 69.000, 69.000],
  ["M9", 69.000, 73.000],
  ["M9", 69.000, 77.000],
  ["M9", 69.000, 81.000],
  ["M9", 77.000, 169.000],
  ["M9", 77.000, 173.000],
  ["M9", 77.000, 177.000],
  ["M9", 77.000, 181.000],
  ["M9", 69.000, 169.000],
  ["M9", 69.000, 173.000],
  ["M9", 69.000, 177.000],
  ["M9", 69.000, 181.000],
  ["M9", 77.000, 269.000],
  ["M9", 77.000, 273.000],
  ["M9", 77.000, 277.000],
  ["M9", 77.000, 281.000],
  ["M9", 69.000, 269.000],
  ["M9", 69.000, 273.000],
  ["M9", 69.000, 277.000],
  ["M9", 69.000, 281.000],
  ["M9", 127.000, 19.000],
  ["M9", 127.000, 23.000],
  ["M9", 127.000, 27.000],
  ["M9", 127.000, 31.000],
  ["M9", 119.000, 19.000],
  ["M9", 119.000, 23.000],
  ["M9", 119.000, 27.000],
  ["M9", 119.000, 31.000],
  ["M9", 127.000, 119.000],
  ["M9", 127.000, 123.000],
  ["M9", 127.000, 127.000],
  ["M9", 127.000, 131.000],
  ["M9", 119.000, 119.000],
  ["M9", 119.000, 123.000],
  ["M9", 119.000, 127.000],
  ["M9", 119.000, 131.000],
  ["M9", 127.000, 219.000],
  ["M9", 127.000, 223.000],
  ["M9", 127.000, 227.000],
  ["M9", 127.000, 231.000],
  ["M9", 119.000, 219.000],
  ["M9", 119.000, 223.000],
  ["M9", 119.000, 227.000],
  ["M9", 119.000, 231.000],
  ["M9", 177.000, 69.000],
  ["M9", 177.000, 73.000],
  ["M9", 177.000, 77.000],
  ["M9", 177.000, 81.000],
  ["M9", 169.000, 69.000],
  ["M9", 169.000, 73.000],
  ["M9", 169.000, 77.000],
  ["M9", 169.000, 81.000],
  ["M9", 177.000, 169.000],
  ["M9", 177.000, 173.000],
  ["M9", 177.000, 177.000],
  ["M9", 177.000, 181.000],
  ["M9", 169.000, 169.000],
  ["M9", 169.000, 173.000],
  ["M9", 169.000, 177.000],
  ["M9", 169.000, 181.000],
  ["M9", 177.000, 269.000],
  ["M9", 177.000, 273.000],
  ["M9", 177.000, 277.000],
  ["M9", 177.000, 281.000],
  ["M9", 169.000, 269.000],
  ["M9", 169.000, 273.000],
  ["M9", 169.000, 277.000],
  ["M9", 169.000, 281.000],
  ["M9", 227.000, 19.000],
  ["M9", 227.000, 23.000],
  ["M9", 227.000, 27.000],
  ["M9", 227.000, 31.000],
  ["M9", 219.000, 19.000],
  ["M9", 219.000, 23.000],
  ["M9", 219.000, 27.000],
  ["M9", 219.000, 31.000],
  ["M9", 227.000, 119.000],
  ["M9", 227.000, 123.000],
  ["M9", 227.000, 127.000],
  ["M9", 227.000, 131.000],
  ["M9", 219.000, 119.000],
  ["M9", 219.000, 123.000],
  ["M9", 219.000, 127.000],
  ["M9", 219.000, 131.000],
  ["M9", 227.000, 219.000],
  ["M9", 227.000, 223.000],
  ["M9", 227.000, 227.000],
  ["M9", 227.000, 231.000],
  ["M9", 219.000, 219.000],
  ["M9", 219.000, 223.000],
  ["M9", 219.000, 227.000],
  ["M9", 219.000, 231.000],
  ["M9", 277.000, 69.000],
  ["M9", 277.000, 73.000],
  ["M9", 277.000, 77.000],
  ["M9", 277.000, 81.000],
  ["M9", 269.000, 69.000],
  ["M9", 269.000, 73.000],
  ["M9", 269.000, 77.000],
  ["M9", 269.000, 81.000],
  ["M9", 277.000, 169.000],
  ["M9", 277.000, 173.000],
  ["M9", 277.000, 177.000],
  ["M9", 277.000, 181.000],
  ["M9", 269.000, 169.000],
  ["M9", 269.000, 173.000],
  ["M9", 269.000, 177.000],
  ["M9", 269.000, 181.000],
  ["M9", 277.000, 269.000],
  ["M9", 277.000, 273.000],
  ["M9", 277.000, 277.000],
  ["M9", 277.000, 281.000],
  ["M9", 269.000, 269.000],
  ["M9", 269.000, 273.000],
  ["M9", 269.000, 277.000],
  ["M9", 269.000, 281.000],
  ["M9", 327.000, 19.000],
  ["M9", 327.000, 23.000],
  ["M9", 327.000, 27.000],
  ["M9", 327.000, 31.000],
  ["M9", 319.000, 19.000],
  ["M9", 319.000, 23.000],
  ["M9", 319.000, 27.000],
  ["M9", 319.000, 31.000],
  ["M9", 327.000, 119.000],
  ["M9", 327.000, 123.000],
  ["M9", 327.000, 127.000],
  ["M9", 327.000, 131.000],
  ["M9", 319.000, 119.000],
  ["M9", 319.000, 123.000],
  ["M9", 319.000, 127.000],
  ["M9", 319.000, 131.000],
  ["M9", 327.000, 219.000],
  ["M9", 327.000, 223.000],
  ["M9", 327.000, 227.000],
  ["M9", 327.000, 231.000],
  ["M9", 319.000, 219.000],
  ["M9", 319.000, 223.000],
  ["M9", 319.000, 227.000],
  ["M9", 319.000, 231.000],
  ["M9", 377.000, 69.000],
  ["M9", 377.000, 73.000],
  ["M9", 377.000, 77.000],
  ["M9", 377.000, 81.000],
  ["M9", 369.000, 69.000],
  ["M9", 369.000, 73.000],
  ["M9", 369.000, 77.000],
  ["M9", 369.000, 81.000],
  ["M9", 377.000, 169.000],
  ["M9", 377.000, 173.000],
  ["M9", 377.000, 177.000],
  ["M9", 377.000, 181.000],
  ["M9", 369.000, 169.000],
  ["M9", 369.000, 173.000],
  ["M9", 369.000, 177.000],
  ["M9", 369.000, 181.000],
  ["M9", 377.000, 269.000],
  ["M9", 377.000, 273.000],
  ["M9", 377.000, 277.000],
  ["M9", 377.000, 281.000],
  ["M9", 369.000, 269.000],
  ["M9", 369.000, 273.000],
  ["M9", 369.000, 277.000],
  ["M9", 369.000, 281.000],
  ["M9", 427.000, 19.000],
  ["M9", 427.000, 23.000],
  ["M9", 427.000, 27.000],
  ["M9", 427.000, 31.000],
  ["M9", 419.000, 19.000],
  ["M9", 419.000, 23.000],
  ["M9", 419.000, 27.000],
  ["M9", 419.000, 31.000],
  ["M9", 427.000, 119.000],
  ["M9", 427.000, 123.000],
  ["M9", 427.000, 127.000],
  ["M9", 427.000, 131.000],
  ["M9", 419.000, 119.000],
  ["M9", 419.000, 123.000],
  ["M9", 419.000, 127.000],
  ["M9", 419.000, 131.000],
  ["M9", 427.000, 219.000],
  ["M9", 427.000, 223.000],
  ["M9", 427.000, 227.000],
  ["M9", 427.000, 231.000],
  ["M9", 419.000, 219.000],
  ["M9", 419.000, 223.000],
  ["M9", 419.000, 227.000],
  ["M9", 419.000, 231.000],
  ["M9", 477.000, 69.000],
  ["M9", 477.000, 73.000],
  ["M9", 477.000, 77.000],
  ["M9", 477.000, 81.000],
  ["M9", 469.000, 69.000],
  ["M9", 469.000, 73.000],
  ["M9", 469.000, 77.000],
  ["M9", 469.000, 81.000],
  ["M9", 477.000, 169.000],
  ["M9", 477.000, 173.000],
  ["M9", 477.000, 177.000],
  ["M9", 477.000, 181.000],
  ["M9", 469.000, 169.000],
  ["M9", 469.000, 173.000],
  ["M9", 469.000, 177.000],
  ["M9", 469.000, 181.000],
  ["M9", 477.000, 269.000],
  ["M9", 477.000, 273.000],
  ["M9", 477.000, 277.000],
  ["M9", 477.000, 281.000],
  ["M9", 469.000, 269.000],
  ["M9", 469.000, 273.000],
  ["M9", 469.000, 277.000],
  ["M9", 469.000, 281.000],
]
sources.VSS = [
  ["M9", 31.000, 69.000],
  ["M9", 31.000, 73.000],
  ["M9", 31.000, 77.000],
  ["M9", 31.000, 81.000],
  ["M9", 23.000, 69.000],
  ["M9", 23.000, 73.000],
  ["M9", 23.000, 77.000],
  ["M9", 23.000, 81.000],
  ["M9", 31.000, 169.000],
  ["M9", 31.000, 173.000],
  ["M9", 31.000, 177.000],
  ["M9", 31.000, 181.000],
  ["M9", 23.000, 169.000],
  ["M9", 23.000, 173.000],
  ["M9", 23.000, 177.000],
  ["M9", 23.000, 181.000],
  ["M9", 31.000, 269.000],
  ["M9", 31.000, 273.000],
  ["M9", 31.000, 277.000],
  ["M9", 31.000, 281.000],
  ["M9", 23.000, 269.000],
  ["M9", 23.000, 273.000],
  ["M9", 23.000, 277.000],
  ["M9", 23.000, 281.000],
  ["M9", 81.000, 19.000],
  ["M9", 81.000, 23.000],
  ["M9", 81.000, 27.000],
  ["M9", 81.000, 31.000],
  ["M9", 73.000, 19.000],
  ["M9", 73.000, 23.000],
  ["M9", 73.000, 27.000],
  ["M9", 73.000, 31.000],
  ["M9", 81.000, 119.000],
  ["M9", 81.000, 123.000],
  ["M9", 81.000, 127.000],
  ["M9", 81.000, 131.000],
  ["M9", 73.000, 119.000],
  ["M9", 73.000, 123.000],
  ["M9", 73.000, 127.000],
  ["M9", 73.000, 131.000],
  ["M9", 81.000, 219.000],
  ["M9", 81.000, 223.000],
  ["M9", 81.000, 227.000],
  ["M9", 81.000, 231.000],
  ["M9", 73.000, 219.000],
  ["M9", 73.000, 223.000],
  ["M9", 73.000, 227.000],
  ["M9", 73.000, 231.000],
  ["M9", 131.000, 69.000],
  ["M9", 131.000, 73.000],
  ["M9", 131.000, 77.000],
  ["M9", 131.000, 81.000],
  ["M9", 123.000, 69.000],
  ["M9", 123.000, 73.000],
  ["M9", 123.000, 77.000],
  ["M9", 123.000, 81.000],
  ["M9", 131.000, 169.000],
  ["M9", 131.000, 173.000],
  ["M9", 131.000, 177.000],
  ["M9", 131.000, 181.000],
  ["M9", 123.000, 169.000],
  ["M9", 123.000, 173.000],
  ["M9", 123.000, 177.000],
  ["M9", 123.000, 181.000],
  ["M9", 131.000, 269.000],
  ["M9", 131.000, 273.000],
  ["M9", 131.000, 277.000],
  ["M9", 131.000, 281.000],
  ["M9", 123.000, 269.000],
  ["M9", 123.000, 273.000],
  ["M9", 123.000, 277.000],
  ["M9", 123.000, 281.000],
  ["M9", 181.000, 19.000],
  ["M9", 181.000, 23.000],
  ["M9", 181.000, 27.000],
  ["M9", 181.000, 31.000],
  ["M9", 173.000, 19.000],
  ["M9", 173.000, 23.000],
  ["M9", 173.000, 27.000],
  ["M9", 173.000, 31.000],
  ["M9", 181.000, 119.000],
  ["M9", 181.000, 123.000],
  ["M9", 181.000, 127.000],
  ["M9", 181.000, 131.000],
  ["M9", 173.000, 119.000],
  ["M9", 173.000, 123.000],
  ["M9", 173.000, 127.000],
  ["M9", 173.000, 131.000],
  ["M9", 181.000, 219.000],
  ["M9", 181.000, 223.000],
  ["M9", 181.000, 227.000],
  ["M9", 181.000, 231.000],
  ["M9", 173.000, 219.000],
  ["M9", 173.000, 223.000],
  ["M9", 173.000, 227.000],
  ["M9", 173.000, 231.000],
  ["M9", 231.000, 69.000],
  ["M9", 231.000, 73.000],
  ["M9", 231.000, 77.000],
  ["M9", 231.000, 81.000],
  ["M9", 223.000, 69.000],
  ["M9", 223.000, 73.000],
  ["M9", 223.000, 77.000],
  ["M9", 223.000, 81.000],
  ["M9", 231.000, 169.000],
  ["M9", 231.000, 173.000],
  ["M9", 231.000, 177.000],
  ["M9", 231.000, 181.000],
  ["M9", 223.000, 169.000],
  ["M9", 223.000, 173.000],
  ["M9", 223.000, 177.000],
  ["M9", 223.000, 181.000],
  ["M9", 231.000, 269.000],
  ["M9", 231.000, 273.000],
  ["M9", 231.000, 277.000],
  ["M9", 231.000, 281.000],
  ["M9", 223.000, 269.000],
  ["M9", 223.000, 273.000],
  ["M9", 223.000, 277.000],
  ["M9", 223.000, 281.000],
  ["M9", 281.000, 19.000],
  ["M9", 281.000, 23.000],
  ["M9", 281.000, 27.000],
  ["M9", 281.000, 31.000],
  ["M9", 273.000, 19.000],
  ["M9", 273.000, 23.000],
  ["M9", 273.000, 27.000],
  ["M9", 273.000, 31.000],
  ["M9", 281.000, 119.000],
  ["M9", 281.000, 123.000],
  ["M9", 281.000, 127.000],
  ["M9", 281.000, 131.000],
  ["M9", 273.000, 119.000],
  ["M9", 273.000, 123.000],
  ["M9", 273.000, 127.000],
  ["M9", 273.000, 131.000],
  ["M9", 281.000, 219.000],
  ["M9", 281.000, 223.000],
  ["M9", 281.000, 227.000],
  ["M9", 281.000, 231.000],
  ["M9", 273.000, 219.000],
  ["M9", 273.000, 223.000],
  ["M9", 273.000, 227.000],
  ["M9", 273.000, 231.000],
  ["M9", 331.000, 69.000],
  ["M9", 331.000, 73.000],
  ["M9", 331.000, 77.000],
  ["M9", 331.000, 81.000],
  ["M9", 323.000, 69.000],
  ["M9", 323.000, 73.000],
  ["M9", 323.000, 77.000],
  ["M9", 323.000, 81.000],
  ["M9", 331.000, 169.000],
  ["M9", 331.000, 173.000],
  ["M9", 331.000, 177.000],
  ["M9", 331.000, 181.000],
  ["M9", 323.000, 169.000],
  ["M9", 323.000, 173.000],
  ["M9", 323.000, 177.000],
  ["M9", 323.000, 181.000],
  ["M9", 331.000, 269.000],
  ["M9", 331.000, 273.000],
  ["M9", 331.000, 277.000],
  ["M9", 331.000, 281.000],
  ["M9", 323.000, 269.000],
  ["M9", 323.000, 273.000],
  ["M9", 323.000, 277.000],
  ["M9", 323.000, 281.000],
  ["M9", 381.000, 19.000],
  ["M9", 381.000, 23.000],
  ["M9", 381.000, 27.000],
  ["M9", 381.000, 31.000],
  ["M9", 373.000, 19.000],
  ["M9", 373.000, 23.000],
  ["M9", 373.000, 27.000],
  ["M9", 373.000, 31.000],
  ["M9", 381.000, 119.000],
  ["M9", 381.000, 123.000],
  ["M9", 381.000, 127.000],
  ["M9", 381.000, 131.000],
  ["M9", 373.000, 119.000],
  ["M9", 373.000, 123.000],
  ["M9", 373.000, 127.000],
  ["M9", 373.000, 131.000],
  ["M9", 381.000, 219.000],
  ["M9", 381.000, 223.000],
  ["M9", 381.000, 227.000],
  ["M9", 381.000, 231.000],
  ["M9", 373.000, 219.000],
  ["M9", 373.000, 223.000],
  ["M9", 373.000, 227.000],
  ["M9", 373.000, 231.000],
  ["M9", 431.000, 69.000],
  ["M9", 431.000, 73.000],
  ["M9", 431.000, 77.000],
  ["M9", 431.000, 81.000],
  ["M9", 423.000, 69.000],
  ["M9", 423.000, 73.000],
  ["M9", 423.000, 77.000],
  ["M9", 423.000, 81.000],
  ["M9", 431.000, 169.000],
  ["M9", 431.000, 173.000],
  ["M9", 431.000, 177.000],
  ["M9", 431.000, 181.000],
  ["M9", 423.000, 169.000],
  ["M9", 423.000, 173.000],
  ["M9", 423.000, 177.000],
  ["M9", 423.000, 181.000],
  ["M9", 431.000, 269.000],
  ["M9", 431.000, 273.000],
  ["M9", 431.000, 277.000],
  ["M9", 431.000, 281.000],
  ["M9", 423.000, 269.000],
  ["M9", 423.000, 273.000],
  ["M9", 423.000, 277.000],
  ["M9", 423.000, 281.000],
  ["M9", 481.000, 19.000],
  ["M9", 481.000, 23.000],
  ["M9", 481.000, 27.000],
  ["M9", 481.000, 31.000],
  ["M9", 473.000, 19.000],
  ["M9", 473.000, 23.000],
  ["M9", 473.000, 27.000],
  ["M9", 473.000, 31.000],
  ["M9", 481.000, 119.000],
  ["M9", 481.000, 123.000],
  ["M9", 481.000, 127.000],
  ["M9", 481.000, 131.000],
  ["M9", 473.000, 119.000],
  ["M9", 473.000, 123.000],
  ["M9", 473.000, 127.000],
  ["M9", 473.000, 131.000],
  ["M9", 481.000, 219.000],
  ["M9", 481.000, 223.000],
  ["M9", 481.000, 227.000],
  ["M9", 481.000, 231.000],
  ["M9", 473.000, 219.000],
  ["M9", 473.000, 223.000],
  ["M9", 473.000, 227.000],
  ["M9", 473.000, 231.000],
]
