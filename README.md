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

![Top level after placement](runs/002_top_place.png)

The design is not signed off. The table gives the state at the last landing;
`signoff/pending` lists every open item with its figure.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 header per cycle | 1.0 | bench `workload`, commit e798ee5 |
| Latency | at most 9 cycles | 8 | bench `workload`, commit e798ee5 |
| Tile placed setup slack, slow corner | at least -42 ps | +69.5 ps | runs/001, commit 2189220 |
| Tile instances | 26,000 planned | 17,737 | runs/001, commit 2189220 |
| Tile utilization at placement | 50% | 50.8% | runs/001, commit 2189220 |
| Tile SLVT share | at most 25% | 8.4% | runs/001, commit 2189220 |
| Top placed setup slack, slow corner | at least -42 ps | -69.1 ps before repair, one endpoint (SRAM read into its BIST compare, an estimate) | runs/004, last row |
| Top global-route overflow at placement | none | 0 (29.6% usage) | runs/002, commit ff6c900 |
| Top die | whole even bump pitches | 500 x 300 um (10 x 6) | runs/002, commit ff6c900 |
| Top SLVT share | at most 25% | 1.2% | runs/004, last row |
| Static IR drop | 0.6% tile, 1.8% top | not run yet | |
| Idle to peak standard-cell power | at most 15% | not run yet | |
| Timing closed in every mode | all slack met | not run yet | |

## Using the repository

The project needs the tools of this machine's image: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
installed `signoff` command, which is the project's sign-off. ASAP7 and its
platform files are used where they lie (`$PDK_ROOT`, `$FLOW_HOME`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants), the tile through placement with its flow and floorplan checks, early sign-off of both levels, and the project's own checks on damaged inputs |
| `make tile-place`, `make tile-views` | the tile through placement, and its LEF and Liberty views |
| `make top-place` | the top through placement |
| `signoff run signoff/alu_top.toml` | the whole sign-off of a level |

Build outputs go to `build/`, which is never committed. The documents are in
`doc/`: the specification, the interface behaviour, the design review, the
floorplan and the integration notes. `runs/` keeps the table of runs and a
record of each run that decided something.
