# Aabenraa-ALU

Aabenraa-ALU is the VLIW action ALU array of one match-action pipeline stage,
on ASAP7 at 1.2 GHz. It takes one header vector of 32 containers of 32 bits in
every cycle, runs a 40-bit instruction on each container in 32 ALUs, and sends
the vector on eight cycles later. The instructions come from two instruction
memories of 64 words of 1,280 bits, one for each table that can hit in the
stage, each built from five `fakeram7_64x256` macros. Software loads them
through a 32-bit AXI4-Lite slave at 600 MHz, and a March C- BIST tests all ten
macros.

The block has two levels: `alu_tile` (four ALUs and their source crossbar),
hardened once and placed eight times, and `alu_top` (the tiles, the ten
SRAMs, the spine that broadcasts the header and collects the results, AXI and
BIST).

![Tile after its ECO, M5 and M6](runs/011_tile_final.png)

The design is not signed off and the RTL is not frozen. The tile is routed,
has passed its timing ECO and has a whole sign-off run that is OPEN on IR drop
alone (`runs/011_tile_final.rst`). The top is placed with its clock trees and
routed in detail with no router violations after twelve passes (runs/012),
but its final stage had not run at the last landing, so it has no GDS and no
sign-off run. The table gives the state at
the last landing, and `signoff/pending` lists every open item with its figure.

RTL freeze is not declared. The RTL has not changed since commit 04f0769, but
the top's clock-tree database of this pass still misses at the spine's root
clock gate (enable slack -48.3 ps at the slow corner, placement-estimate
parasitics), which asks for an enable register computed one stage earlier,
at the west input bank, whose clock pin the clock script moves onto the input
gate's clock net (estimated at +253.5 ps in runs/012).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 header per cycle | 1.0 | bench `workload`, commit aa4e054 |
| Latency | at most 9 cycles | 8 | bench `workload`, commit aa4e054 |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% (both levels) | `signoff run --only coverage`, commit 04f0769; tile again in runs/011 |
| Tile sign-off | SIGNOFF PASS | OPEN: 25 checks pass, IR drop open | runs/011, flow of commit dc4602d |
| Tile setup slack, slow corner, routed | at least 0 | +6.5 ps | runs/011 |
| Tile hold slack, routed | at least 0 | +8.0 ps (fast corner), +19.4 ps (slow) | runs/011 |
| Tile slew | at most 320 ps | met (two output inverters swapped to SLVT) | runs/011 |
| Tile static IR drop at the peak workload | at most 0.6% | 0.669% (VDD), 0.629% (VSS), south-east corner only | runs/011, over the traffic window, fed at the top's M7 strap crossings |
| Tile power at the peak workload | | 14.81 mW | runs/011, over the traffic window |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS and routing pass | runs/011 |
| Tile clock port skew, slow corner | at most 41.7 ps | 17.5 ps | runs/011 |
| Tile instances | 26,000 planned | 19,704 without fill (17,346 at synthesis) | runs/011 |
| Tile utilization | 50% at the start | 54.6% routed | runs/011 |
| Tile SLVT share | at most 25% | 7.9% | scripts/vt_share.py on the database of runs/011 |
| Top placed setup slack, slow corner, ideal clocks | at least -42 ps | -2.2 ps | runs/012, flow of commit f430e26 |
| Top setup and hold after the tree | at least 0 | -139.0 ps (SS), +5.8 ps (FF) | runs/012 |
| Top setup and hold at global route, no repair | at least 0 | -472.5 ps (SS), -24.9 ps (FF) | runs/012 |
| Top clock port window, slow corner | at most 41.7 ps | 96.8 ps (skew 279.2 ps) | runs/012 |
| Top global-route overflow | none | 0 | runs/012 |
| Top detailed route | 0 router violations | 0 after twelve passes (27,725 after the first) | runs/012 |
| Top die | whole even bump pitches | 500 x 300 um (10 x 6) | runs/002 |
| Top SLVT share | at most 25% | 1.8% at placement | runs/012 |
| Static IR drop of the top | at most 1.8% | not run (top not routed) | |
| Idle to peak standard-cell power | at most 15% | 1.6% (2.47 against 153.8 mW; tiles 0.3%, top 5.6%) | scripts/power_ratio.py, the earlier routed tile and top tree, commit 5457087 |
| Scan chains shift end to end | every chain | tile 4 of 4 (runs/011 database); top 48 of 48 (earlier top tree, commit 5457087) | scripts/scan_flush.py |
| No control output unknown after reset | every control output | tile met (runs/011 database); top met on its earlier tree, commit 5457087 | scripts/reset_xcheck.py |
| Timing closed in every mode | all slack met | tile met; top not met | runs/011, runs/012 |

Top timing figures include paths into and out of the SRAMs, whose view is
typical-only, so they are estimates. Of the project's own scripts, the SLVT
share, tile utilization, scan flush and reset checks were run on the tile of
runs/011; the top's scripts (flat timing, port skew, power ratio, the top's
scan flush and reset check) were last run on the top's earlier clock-tree
database and wait for a routed top.

## Using the repository

The project needs the tools of this machine's image: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
installed `signoff` command, which is the project's sign-off. ASAP7 and its
platform files are used where they lie (`$PDK_ROOT`, `$FLOW_HOME`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the clock-gate check of the RTL (scripts/clock_gate_check.py), the tile through placement with its flow and floorplan checks, early sign-off of both levels, and the project's own checks on damaged inputs |
| `make tile-place`, `make tile-views` | the tile through placement, and its LEF and Liberty views |
| `make top-place` | the top through placement |
| `make tile-final`, `make top-final` | a level through the clock tree, routing, the timing ECO and the final database, GDS, netlist and parasitics |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own checks (scripts/run_signoff.sh) |
| `signoff run signoff/alu_top.toml` | the whole sign-off of a level |

Build outputs go to `build/`, which is never committed. The documents are in
`doc/`: the specification, the interface behaviour, the design review, the
floorplan and the integration notes. `runs/` keeps the table of runs and a
record of each run that decided something.
