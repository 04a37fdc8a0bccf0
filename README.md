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

![Top, eleventh pass, final database, M7](runs/030_top_final.png)

The tile is signed off; the top is not yet. Both levels have a routed
database, a GDS and a whole sign-off run:

- **Tile: SIGNOFF PASS** (`runs/018_tile_signoff.rst`), 26 checks, and
  again on the build of `runs/022` (27 checks, `runs/023`), with its IR run
  fed where the top's M7 straps land on its M6 straps (0.390% on VDD and
  0.430% on VSS against 0.6%), and on the rebuild of the eleventh pass
  (26 checks, `runs/029`).
- **Top, eighth pass** (`runs/022`, `runs/023`; RTL 13cd513, flow 7c3eb18,
  ECO 8bce812): routed to GDS, and a whole sign-off run with `--record`
  that FAILS on three items and leaves four open. LVS, DRC (sample),
  routing, placement, grid, crossings, macros, power and the function
  checks pass. Open: VSS IR drop 1.88% against 1.8% at one rail segment
  (VDD 1.44%), setup -22.6 ps at the slow corner on 37 input endpoints,
  hold -44.8 ps from the reset pins in shift mode, one port register
  (`spine_enable`) 59.6 ps early, three clock pins at up to 70.7 ps of
  slew, and 95 slew misses. Failed: `levels` (no tile run had judged that
  tile GDS yet; the tile run above now has), and `routing` and `record`
  only because their pending rows were no longer needed.
- **Top, ninth pass** (`runs/024`, ECO of commit ca70f71 on the eighth
  pass's routed database): the ECO stage rewritten for the misses of
  `runs/023` (slew repair first, clock-pin slew, port-register clock
  arrivals, the IR spot, test-mode hold of the reset and BIST inputs). A
  partial sign-off run (slack, electrical) found the reset and BIST hold
  misses and the select net's slew misses gone, but setup -86.7 ps at an
  output (slew repair had used HB1xp67 delay cells as repeaters), hold
  -20.8 ps at the fast corner into the staging registers, and 53 slew
  misses on `scan_en`. Commit 573ebcf fixes the first two causes in the
  ECO; it has not yet been run to the end. The eighth pass stays the
  reference database.
- **Top, tenth pass** (`runs/025`, flow of commit 92ec393, 12 threads): the
  tile rebuilt on a new machine came out as `runs/018` and passed sign-off
  again (27 checks); the top repeated the eighth pass through the clock
  tree and reached its global route without overflow (setup -68.2 ps at
  the slow corner, TNS -7.67 ns, hold -21.7 ps at the fast corner, on
  global-route parasitics). Its detailed route, now a session of its own
  that a rerun of the stage resumes, ended with no violation; extracted,
  setup -66.1 ps (TNS -8.32 ns) and hold -31.1 ps at the fast corner,
  before the ECO. Its ECO and final stage (`runs/026`, ECO of commit
  7a55ea7) ended at setup -72.5 ps at the slow corner and hold -25.1 ps
  at the fast corner, at SRAM write-data pins (estimates on the
  typical-only SRAM model); a sign-off run of that database (`runs/027`,
  stopped before its clock checks) passed IR drop (VDD 1.57%, VSS 1.70%
  against 1.8%), LVS, DRC (sample), grid, power, routing and the function
  checks, and left slack and electrical open. Three SRAMs hung at the end
  of 97 to 126 um of clock wire, one of them clocked 127 ps after the BIST
  register that feeds it. The touch-up round of commit 1214a3d puts a
  clock buffer halfway along each such wire (`runs/028`): the final
  database has setup -17.6 ps at the slow corner (one endpoint, an input
  port) and hold -7.3 ps at the fast corner (TNS -29.4 ps), extracted,
  and the project's flat timing -6.1 ps and -9.6 ps, with no SRAM pin
  among the worst. Its whole sign-off run had not ended when the session
  landed. It had judged slack open at setup -15.3 ps at the slow corner
  (one input, `hdr_in_data[735]`) and hold -7.3 ps at the fast corner (11
  endpoints, SRAM chip-enable and write-data pins and one scan input),
  electrical open (2 slew misses at the slow corner, 18 at the fast, worst
  340.1 ps), and LVS, DRC (sample), grid, macros, crossings, parasitics
  and the function checks passed; an `--only ir` run passed (VDD 1.57%,
  VSS 1.69%), and the clock checks had not reported. This database is the pass's result; the eighth
  pass (`runs/023`) was then the last with a whole sign-off verdict.
- **Top, eleventh pass** (`runs/029`, constraints of commit a3625de, 12
  threads, rebuilt with the tile on a new machine): paths between `clk`
  and `axi_clk` carry 30 ps for the offset between the two clock pins, and
  in `capture` the reset pins are timed against their own clocks (the
  integration notes, Clocks and resets). The tile came out as before and
  passed sign-off again. The top reached its detailed route with no
  overflow and no router violation (extracted: setup -95.6 ps at the slow
  corner, TNS -11.2 ns, hold -26.1 ps at the fast corner, before the
  ECO). Its ECO's main round brought setup to +0.2 ps and hold to +5.4 ps
  on the route's parasitics, and then stopped twice in detailed routing on
  scan-enable pins that the router found no access point for (DRT-1231);
  commit d3a5fd3 moved such a cell two sites and routed again in the same
  session, and that route stalled at 3,468 violations. Commit cc0c036
  runs each try of an ECO round's detailed route in a session of its own,
  from the database written after the incremental global route, and takes
  the wires off a failing pin's net for the next try: the main round then
  routed clean on its third try and the touch-up round on its first
  (`runs/030`). The final database has setup -92.8 ps at the slow corner
  (89 staging registers behind `u_cfg_regs.command_table`, whose last
  repeater, added by the touch-up round, drives 100 loads at 336.6 ps of
  slew) and hold -14.9 ps at the fast corner (a BIST mode register into an
  SRAM address, an estimate). `make handoff` wrote the top's LEF, Liberty
  for SS, TT and FF and an SDC for each mode; scan flush (48 of 48
  chains), the four-state reset run and the power ratio pass on the top;
  flat timing and port skew fail. Its whole sign-off run with `--record`
  (2 h 27 min, 8 jobs) is SIGNOFF OPEN: 25 checks pass (LVS, DRC in the
  sample, routing, IR drop 1.47% and 1.69%, grid, power, crossings,
  macros, levels and the function checks among them), and slack,
  electrical (97 to 111 slew misses a corner), clocks (six clock pins at
  up to 89.1 ps at TT) and sdc were open. With the
  limits' capture budget for the reset pins (0 to 60 ps against their own
  clocks), sdc passes on this database (`runs/031`). A trial of the
  touch-up round (`runs/031`: changed nets timed on routes and placement,
  a buffer at a tile's clock pin, a launching register moved onto an
  earlier leaf, delay cells beside their loads, two rounds) ended at
  setup -72.6 ps but hold -46.4 ps at the fast corner and a port-register
  window of 101.4 ps; the flow keeps the eleventh pass's round, and the
  trial's files stay in `flow/alu_top/trials/` (they run at commit
  7c1f63d). A whole sign-off run on the eleventh pass's final database
  with the new limits (`runs/031`) is SIGNOFF OPEN: 26 checks pass, sdc
  among them, and slack, clocks and electrical stay open.
- **Top, twelfth pass** (`runs/032`, ECO of commit 42e88ba on the
  eleventh pass's route database, 12 threads): the main round builds the
  buffer trees of the four outputs with 512 or more loads again (the
  staging select of `command_table` and its complement, a read select,
  a merge register's complement) as clusters of 32 loads behind a chain of
  repeaters, and changed three tiles' clock pins; the first touch-up round
  gives each tree's driver a root buffer and moves the registers that drive
  the trees onto their leaf buffers' inputs; a second round splits the
  nets left over the slew limit. Extracted, the final database has setup
  +0.4 ps at the slow corner and hold -9.9 ps at the fast corner (two SRAM
  address pins behind a BIST mode register, an estimate), and 4 slew
  misses in the stage's report (output ports), against -92.8 ps, -14.9 ps
  and 114 for the eleventh pass. The tile clock edits made tiles 1 and 7
  26 to 49 ps later instead of earlier, since the ECO's router laid the
  changed clock nets on M2 and M3: the port-skew check counts 3,506 tile
  port registers outside the window at the slow corner (1,412 before), and
  the project's flat timing has hold -53.7 ps in shift mode at the fast
  corner, into `g_tile[1]`'s scan inputs. A sign-off run of slack,
  electrical and clocks on it (`runs/032`),
  which times the tiles by their views, has setup -0.1 ps at one input,
  hold -9.9 ps at three SRAM address pins in every mode, and 4 slew
  misses at the slow corner only (worst 343.3 ps);
  the run was stopped before its clocks check reported. The eleventh
  pass's final database stays the block's result and the source of the
  hand-off views: the twelfth is ahead on every sign-off figure judged,
  but the project's flat timing, which times the tiles flat, finds hold
  misses of up to 53.7 ps into a late tile, and a hold miss does not
  yield to a slower clock.
  The tile clock edits are out of the flow (`flow/alu_top/trials/`, run
  at commit 42e88ba); the committed ECO, trees, roots and splits without
  them, has not yet been run end to end.
- **Earlier top passes**: the third pass's whole run (`runs/016`) had setup
  -381.0 ps, port skew 88.9 ps and IR drop 16.1% and 17.9%. Passes four to
  seven (`runs/017` to `runs/021`) rebuilt the grid (M8 and M9 meshes, M7
  every 5.76 um), copied stage 3's registers for each tile column, built
  the clock tree on M5's wire estimate and balanced it again at global
  route. The eighth pass judged each hold delay cell at each corner before
  taking it out, and added the top's own ECO stage, which routes again only
  the nets that it changes.

`signoff/pending` lists every open item with its figure and run.

**RTL freeze: declared at commit 2e93d0a.** That commit made the last RTL
change, which the second pass's clock-tree report asked for: the spine's
root clock gate missed its enable's setup by 48.3 ps at the slow corner
(`runs/012_top_second_pass.rst`, "Clock-gate enables"). Its enable is now a
register, loaded one edge ahead, and equal to the OR of the valid bits that
it replaces at every edge after the first core reset. On the third pass's
routed top the gate's enable meets with +46.0 ps (SS, extracted). Coverage
(100% of lines and branches at both levels) runs in CI with the bench and the
mutants. Any later RTL change
needs a reason from a report, a review or a failing test.

RTL changes after the freeze, each with the report that asked for it:

- Commit 7ab79ba: stage 3's header and action data have one copy for each
  tile column (`g_column[c]`), placed beside the column's two tiles. The
  sixth pass's global route (`runs/020`) measured 933 ps from `ir_adata[235]`
  to `g_tile[7].u_tile/in_adata[235]` at the slow corner, setup -225.0 ps,
  since one register for each bit drove all eight tiles across the spine.
  The top's function checks (lock, design, bench, coverage, mutants) pass
  on it, with the same one surviving mutant as before.
- Commit 13cd513: one copy of the BIST mode register for each SRAM pair
  (`u_mbist_ctrl.g_pair[k]`), for the pair's 256 write-data selects and
  both wrappers' port selects. The seventh pass's global route (`runs/021`)
  measured -151.5 ps at the slow corner from the single register into the
  macros' `wd_in` pins (1,248 endpoints). The function checks pass on it
  as above.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 header per cycle | 1.0 | bench `workload`, commit aa4e054 |
| Latency | at most 9 cycles | 8 | bench `workload`, commit aa4e054 |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% (both levels) | `signoff run`: top runs/016 (RTL 2e93d0a), tile runs/018 |
| Mutants caught | at least 85% | tile 96.7%; top 100% (30 of 30, and 20 of 20 in the second sample), with a stuck bit in each of the ten SRAMs in the BIST case | runs/018, runs/030 |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks; PASS, 27 checks, on the rebuild of runs/025; PASS, 26 checks, on the rebuild of the eleventh pass | runs/018 (layout of runs/011 rebuilt, flow of commit 4dce1e8); runs/025; runs/029 |
| Tile setup slack, slow corner, routed | at least 0 | +6.5 ps | runs/018 |
| Tile hold slack, routed | at least 0 | +8.0 ps (fast corner), +19.4 ps (slow) | runs/018 |
| Tile slew | at most 320 ps | met (two output inverters swapped to SLVT) | runs/011 |
| Tile static IR drop at the peak workload | at most 0.6% | 0.390% (VDD), 0.430% (VSS) with the fifth top pass's M7 straps (0.475% and 0.517% with the fourth pass's, 0.669% and 0.629% with the third pass's) | runs/018 (runs/015, runs/011), over the traffic window, fed at the top's M7 strap crossings |
| Tile power at the peak workload | | 14.81 mW | runs/018, over the traffic window |
| Tile DRC, LVS, routing | clean | 0 DRC, LVS and routing pass | runs/018 |
| Tile clock port skew, slow corner | at most 41.7 ps | 17.5 ps | runs/018 |
| Tile instances | 26,000 planned | 19,704 without fill (17,346 at synthesis) | runs/011 |
| Tile utilization | 50% at the start | 54.6% routed | runs/011 |
| Tile SLVT share | at most 25% | 7.9% | scripts/vt_share.py on the database of runs/011 |
| Top sign-off | SIGNOFF PASS | OPEN (eleventh pass, with the reset pins' capture budget: 26 passed, open slack, clocks and electrical, all on the pending list); twelfth pass, not the block's result: `--only` slack, electrical and clocks, slack and electrical open, the run stopped before clocks reported; OPEN (eleventh pass, earlier limits: 25 passed, sdc open too); FAIL (eighth pass: 23 passed, 3 failed, 4 open); tenth pass: every check but clocks judged on runs/026's database, and the run on runs/028's database not ended; FAIL (third pass) | runs/031; runs/032; runs/030; runs/023; runs/027, runs/028; runs/016 |
| Top setup slack, slow corner, routed | at least 0 | -92.8 ps (89 endpoints, staging selects) sign-off, eleventh pass; -0.1 ps (1 endpoint, an input) sign-off `--only`, twelfth pass; -15.3 ps (1 endpoint, an input) sign-off, tenth pass after SRAM clock buffers; -72.5 ps sign-off, tenth pass before them; -22.6 ps sign-off, eighth pass; -381.0 ps sign-off, third pass | runs/030; runs/032; runs/028; runs/027; runs/023; runs/016 |
| Top hold slack, routed | at least 0 | -14.9 ps (fast corner, 18 endpoints, BIST mode register into an SRAM address, an estimate; the same in every mode) sign-off, eleventh pass; -9.9 ps (fast corner, 3 endpoints, the same kind of path) sign-off `--only`, twelfth pass, with -53.7 ps in shift mode into `g_tile[1]` in the project's flat timing; -7.3 ps (fast corner, 11 endpoints), shift mode passes at the slow corner, sign-off, tenth pass after SRAM clock buffers; -25.1 ps sign-off, tenth pass before them; -1.9 ps (function, fast corner), -44.8 ps (shift mode, reset pins), -13.5 ps (BIST mode, mbist_start) sign-off, eighth pass; -66.3 ps sign-off, third pass | runs/030; runs/032; runs/028; runs/027; runs/023; runs/016 |
| Top slew and capacitance | at most 320 ps, 92.16 fF | 97, 106 and 111 slew misses at SS, TT and FF, worst 379.9 ps, no capacitance miss (eleventh pass, sign-off); 4 slew misses at the slow corner, none at TT and FF, worst 343.3 ps at output ports (twelfth pass, sign-off `--only`); 2 slew misses at the slow corner (323.5 ps), 18 at the fast corner (worst 341.6 ps, output bank's scan enable), no capacitance miss (tenth pass, sign-off; the same pins after the SRAM clock buffers, worst 340.1 ps); 95 slew misses at the slow corner, worst 376.4 ps (eighth pass, sign-off); 41 slew and 9 capacitance misses (third pass, sign-off) | runs/030; runs/032; runs/027, runs/028; runs/023; runs/016 |
| Top port-register window, slow corner | at most 41.7 ps | 33.3 ps at clk, spine_enable (eleventh pass, sign-off); 59.6 ps, spine_enable alone (eighth pass, sign-off); 88.9 ps (third pass, sign-off) | runs/030; runs/023; runs/016 |
| Tile port registers against the top's, slow corner | within 41.7 ps | 1,412 outside (12 at the fast corner; g_tile[1] and g_tile[5] clocked 44 and 40 ps after the top registers that feed them), eleventh pass; 3,506 outside (1,985 at the fast corner; g_tile[1] and g_tile[7] clocked 90 and 53 ps after them), twelfth pass; 140 outside (241 at the fast corner; g_tile[4] and g_tile[5] clocked at 716 and 722 ps against a top mean of 750 ps), tenth pass; 4,623 outside, third pass | scripts/port_skew.tcl, runs/030; runs/032; runs/028; runs/014 |
| Top static IR drop at the peak workload | at most 1.8% | 1.47% (VDD), 1.69% (VSS) (eleventh pass, sign-off); 1.57% (VDD), 1.69% (VSS) (tenth pass after SRAM clock buffers, sign-off `--only ir`); 1.57% and 1.70% (tenth pass, sign-off of runs/026's database); 1.443% (VDD), 1.881% (VSS) (eighth pass, sign-off); 16.1% and 17.9% (third pass, sign-off) | runs/030; runs/028; runs/027; runs/023; runs/016, fed at the bump map's points |
| Top power at the peak workload | | 312.5 mW (eleventh pass; tiles counted at 14.81 mW each); 194.1 mW (eighth pass; tiles counted at 14.81 mW each); 283.9 mW (third pass) | runs/030; runs/023; runs/016, over the traffic window |
| Top DRC and routing | clean | DRC passes in the command's sample of 300 of 1,500 windows (eleventh pass, sign-off); DRC and routing pass (tenth pass, sign-off of runs/026's database; DRC passes on runs/028's too); DRC 0 in the command's sample of 300 of 1,500 windows, routing clean (eighth pass, sign-off); 1 router violation (third pass) | runs/030; runs/027, runs/028; runs/023; runs/016 |
| Top LVS | clean | clean (eleventh pass, sign-off; tenth pass, sign-off, both databases; eighth pass; third pass) | runs/030; runs/027, runs/028; runs/023; runs/016 |
| Top global-route overflow | none | 0 (second, third and fourth pass); 303 (fifth pass); 0 (sixth, seventh, eighth and tenth pass) | runs/012, runs/014, runs/017; runs/019; runs/020, runs/021, runs/022, runs/025 |
| Top SLVT share | at most 25% | 1.3% (eleventh pass, flow report); 1.4% (tenth pass, flow report); 4.0% (second pass), 2.5% (third pass) | runs/030; runs/028; scripts/vt_share.py, runs/013, runs/014 |
| Top die | whole even bump pitches | 500 x 300 um (10 x 6) | runs/002 |
| Idle to peak standard-cell power | at most 15% | 0.3% (tiles), 2.1% (top's own cells), 1.2% (block), eleventh pass's final databases | scripts/power_ratio.py, runs/030 |
| Scan chains shift end to end | every chain | tile 4 of 4, top 48 of 48 (eleventh pass, final databases) | scripts/scan_flush.py, runs/029, runs/030 |
| No control output unknown after reset | every control output | tile and top met (eleventh pass, final databases) | scripts/reset_xcheck.py, runs/029, runs/030 |
| Timing closed in every mode | all slack met | tile met; top not met | runs/018, runs/030 |

Top timing figures include paths into and out of the SRAMs, whose view is
typical-only, so they are estimates, as are the top's power and IR figures.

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
| `make tile-final`, `make top-final` | a level through the clock tree, routing, the timing ECO and the final database, GDS, netlist and parasitics; give `NUM_THREADS` the level's recorded count (tile 6, top 12), since placement and routing depend on it. The top's route stage writes its global route first and routes in detail in a session of its own, and a rerun on the same inputs and thread count resumes there (`runs/025`). Its ECO does the same: the main round writes its database after the incremental global route (`5_eco_main_grt.odb`), each try of a round's detailed route runs in a session of its own and writes the round's database and SPEF (`5_eco_main.*`, then `5_eco_touch_1.*` and `5_eco_touch_2.*` for the two touch-up rounds), and a rerun with unchanged repairs or an unchanged main round begins there (`runs/030`). The main session waits with the route stage's database loaded while the other sessions run (about 12 GB, and 13.6 GB for a routing try at 12 threads): keep about 32 GB free for the top's ECO stage. A touch-up round alone: `ECO_TOUCH_ROUND=1 BLOCK=alu_top NUM_THREADS=12 openroad -no_init -exit -threads 12 flow/alu_top/eco_touch_up.tcl` once `5_eco_main.*` stand; it writes `5_eco_touch_1_grt.odb`, whose detailed route is the main session's (`runs/030`) |
| `make handoff` | the top's hand-off views from its final database, in `build/alu_top/views/`: the abstract (`alu_top.lef`), a Liberty model for SS, TT and FF (func mode), and an SDC for each mode (func, shift, capture, mbist) with every value resolved, beside the final netlist, SPEF and GDS |
| `make signoff` | both levels from a clean checkout to GDS at those thread counts, then the sign-off command and the project's own checks (scripts/run_signoff.sh) |
| `signoff run signoff/alu_top.toml` | the whole sign-off of a level (the top's took 2 hours 10 minutes with 7 jobs, runs/023; the tile's 22 minutes with 4) |

Build outputs go to `build/`, which is never committed. The documents are in
`doc/`: the specification, the interface behaviour, the design review, the
floorplan and the integration notes. `runs/` keeps the table of runs and a
record of each run that decided something.
