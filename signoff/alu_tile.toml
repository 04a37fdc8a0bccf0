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
input_ns = [0.050, 0.450]

[[timing.port]]
name = ["out_result*", "scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.050, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Peak workload of the bench, and the IR feed points where the top's M7
# straps cross the tile's M6 straps, written by scripts/tile_power_sources.py
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
  ["M6", 1.488, 4.164],
  ["M6", 1.488, 9.564],
  ["M6", 1.488, 14.964],
  ["M6", 1.488, 20.364],
  ["M6", 1.488, 25.764],
  ["M6", 1.488, 31.164],
  ["M6", 1.488, 36.564],
  ["M6", 1.488, 41.964],
  ["M6", 1.488, 47.364],
  ["M6", 18.768, 4.164],
  ["M6", 18.768, 9.564],
  ["M6", 18.768, 14.964],
  ["M6", 18.768, 20.364],
  ["M6", 18.768, 25.764],
  ["M6", 18.768, 31.164],
  ["M6", 18.768, 36.564],
  ["M6", 18.768, 41.964],
  ["M6", 18.768, 47.364],
  ["M6", 36.048, 4.164],
  ["M6", 36.048, 9.564],
  ["M6", 36.048, 14.964],
  ["M6", 36.048, 20.364],
  ["M6", 36.048, 25.764],
  ["M6", 36.048, 31.164],
  ["M6", 36.048, 36.564],
  ["M6", 36.048, 41.964],
  ["M6", 36.048, 47.364],
  ["M6", 53.328, 4.164],
  ["M6", 53.328, 9.564],
  ["M6", 53.328, 14.964],
  ["M6", 53.328, 20.364],
  ["M6", 53.328, 25.764],
  ["M6", 53.328, 31.164],
  ["M6", 53.328, 36.564],
  ["M6", 53.328, 41.964],
  ["M6", 53.328, 47.364],
  ["M6", 70.608, 4.164],
  ["M6", 70.608, 9.564],
  ["M6", 70.608, 14.964],
  ["M6", 70.608, 20.364],
  ["M6", 70.608, 25.764],
  ["M6", 70.608, 31.164],
  ["M6", 70.608, 36.564],
  ["M6", 70.608, 41.964],
  ["M6", 70.608, 47.364],
  ["M6", 87.888, 4.164],
  ["M6", 87.888, 9.564],
  ["M6", 87.888, 14.964],
  ["M6", 87.888, 20.364],
  ["M6", 87.888, 25.764],
  ["M6", 87.888, 31.164],
  ["M6", 87.888, 36.564],
  ["M6", 87.888, 41.964],
  ["M6", 87.888, 47.364],
]
sources.VSS = [
  ["M6", 10.128, 3.780],
  ["M6", 10.128, 9.180],
  ["M6", 10.128, 14.580],
  ["M6", 10.128, 19.980],
  ["M6", 10.128, 25.380],
  ["M6", 10.128, 30.780],
  ["M6", 10.128, 36.180],
  ["M6", 10.128, 41.580],
  ["M6", 10.128, 46.980],
  ["M6", 27.408, 3.780],
  ["M6", 27.408, 9.180],
  ["M6", 27.408, 14.580],
  ["M6", 27.408, 19.980],
  ["M6", 27.408, 25.380],
  ["M6", 27.408, 30.780],
  ["M6", 27.408, 36.180],
  ["M6", 27.408, 41.580],
  ["M6", 27.408, 46.980],
  ["M6", 44.688, 3.780],
  ["M6", 44.688, 9.180],
  ["M6", 44.688, 14.580],
  ["M6", 44.688, 19.980],
  ["M6", 44.688, 25.380],
  ["M6", 44.688, 30.780],
  ["M6", 44.688, 36.180],
  ["M6", 44.688, 41.580],
  ["M6", 44.688, 46.980],
  ["M6", 61.968, 3.780],
  ["M6", 61.968, 9.180],
  ["M6", 61.968, 14.580],
  ["M6", 61.968, 19.980],
  ["M6", 61.968, 25.380],
  ["M6", 61.968, 30.780],
  ["M6", 61.968, 36.180],
  ["M6", 61.968, 41.580],
  ["M6", 61.968, 46.980],
  ["M6", 79.248, 3.780],
  ["M6", 79.248, 9.180],
  ["M6", 79.248, 14.580],
  ["M6", 79.248, 19.980],
  ["M6", 79.248, 25.380],
  ["M6", 79.248, 30.780],
  ["M6", 79.248, 36.180],
  ["M6", 79.248, 41.580],
  ["M6", 79.248, 46.980],
  ["M6", 96.528, 3.780],
  ["M6", 96.528, 9.180],
  ["M6", 96.528, 14.580],
  ["M6", 96.528, 19.980],
  ["M6", 96.528, 25.380],
  ["M6", 96.528, 30.780],
  ["M6", 96.528, 36.180],
  ["M6", 96.528, 41.580],
  ["M6", 96.528, 46.980],
]
