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

![Tile after routing, M5 and M6](runs/009_tile_route.png)

The design is not signed off and the RTL is not frozen. The tile is routed
and has a whole sign-off run; the top is placed and has its clock trees, but
is not routed. The table gives the state at the last landing, and
`signoff/pending` lists every open item with its figure.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 header per cycle | 1.0 | bench `workload`, commit aa4e054 |
| Latency | at most 9 cycles | 8 | bench `workload`, commit aa4e054 |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% (both levels) | `signoff run --only coverage`, commit 04f0769 |
| Tile setup slack, slow corner, routed | at least 0 | -17.5 ps (1 output, 6 internal endpoints) | runs/009, tile sign-off before the ECO |
| Tile hold slack, fast corner, routed | at least 0 | -12.6 ps (13 endpoints) | runs/009, tile sign-off before the ECO |
| Tile static IR drop at the peak workload | at most 0.6% | 0.794% (VDD), 0.799% (VSS) | runs/009, over the traffic window, fed at the top's M7 strap crossings |
| Tile power at the peak workload | | 14.53 mW | runs/009, over the traffic window |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS and routing pass | runs/009 |
| Tile instances | 26,000 planned | 18,985 placed (17,346 at synthesis) | runs/009 |
| Tile utilization | 50% at the start | 54.7% routed | runs/009 |
| Tile SLVT share | at most 25% | 7.8% | runs/009 |
| Top placed setup slack, slow corner, ideal clocks | at least -42 ps | +12.9 ps | runs/005, commit 04f0769 |
| Top setup and hold after the tree | at least 0 | -147.3 ps (SS), -40.7 ps (FF) | runs/007 |
| Top global-route overflow | none | 0 at placement; 53 after the tree | runs/002, runs/008 |
| Top die | whole even bump pitches | 500 x 300 um (10 x 6) | runs/002 |
| Top SLVT share | at most 25% | 2.9% after the tree | runs/007 |
| Static IR drop of the top | at most 1.8% | not run (top not routed) | |
| Idle to peak standard-cell power | at most 15% | 1.6% (2.47 against 153.8 mW; tiles 0.3%, top 5.6%) | scripts/power_ratio.py, routed tile and the top after its tree, commit 5457087 |
| Scan chains shift end to end | every chain | tile 4 of 4, top 48 of 48 | scripts/scan_flush.py, routed tile and the top after its tree, commit 5457087 |
| No control output unknown after reset | every control output | met on both levels | scripts/reset_xcheck.py, same netlists, commit 5457087 |
| Timing closed in every mode | all slack met | not met | |

Top timing figures include paths into and out of the SRAMs, whose view is
typical-only, so they are estimates. The tile's figures come from the tile's
first whole sign-off run (runs/009); its timing ECO stage was being rerun
when the figures were taken.

## Using the repository

The project needs the tools of this machine's image: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
installed `signoff` command, which is the project's sign-off. ASAP7 and its
platform files are used where they lie (`$PDK_ROOT`, `$FLOW_HOME`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the tile through placement with its flow and floorplan checks, early sign-off of both levels, and the project's own checks on damaged inputs |
| `make tile-place`, `make tile-views` | the tile through placement, and its LEF and Liberty views |
| `make top-place` | the top through placement |
| `make tile-final`, `make top-final` | a level through the clock tree, routing, the timing ECO and the final database, GDS, netlist and parasitics |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own checks (scripts/run_signoff.sh) |
| `signoff run signoff/alu_top.toml` | the whole sign-off of a level |

Build outputs go to `build/`, which is never committed. The documents are in
`doc/`: the specification, the interface behaviour, the design review, the
floorplan and the integration notes. `runs/` keeps the table of runs and a
record of each run that decided something.
