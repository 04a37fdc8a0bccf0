Eleventh pass: capture budget of the reset pins, and a touch-up trial
=====================================================================

Two items on the top: the locked limits' new capture budget of the reset
pins, and the causes behind the eleventh pass's final database
(``runs/030``) missing by more than the tenth pass (``runs/028``). Figures
come from the flow's logs and reports, OpenSTA sessions on the named
databases and the sign-off command, as named. Timing into and out of the
SRAMs rests on the macro's typical-only model, and those figures are
estimates.

The reset pins' capture budget
------------------------------

The locked ``alu_top.limits.toml`` now names the AXI4-Lite channel pins one
by one, so that ``axi_rst_n`` no longer falls under their 830 ps, and gives
``rst_n`` and ``axi_rst_n`` a capture-mode input budget of 0 to 60 ps. It
was copied into ``signoff/`` byte for byte (``signoff lock``: LOCK PASS).
The constraints are unchanged.

``signoff run signoff/alu_top.toml --only sdc`` on the eleventh pass's
final database (21:10 to 23:24 UTC, one job), with the pending rows still
in place::

   FAIL  sdc          39 of 40 items passed, 8048 s
         fail pending/input_delay/capture: nothing fails under the pending
         row alu_top:sdc:input_delay/capture: remove the row

The one failing item is the stale row itself; commit 84e3d65 removes it and
its early row. The whole run below judges ``sdc`` with them gone.

Causes read on the eleventh pass's databases
--------------------------------------------

OpenSTA sessions (2 threads) on the route stage's, the main ECO round's and
the ECO stage's databases with their extractions:

- The staging paths. The route stage already missed setup by 95.6 ps, and
  the main round's extraction by 89.8 ps, on the same paths:
  ``u_cfg_regs.command_table`` is clocked at 762.9 ps at SS (leaf
  ``clkbuf_leaf_54_clk_regs``) and the staging registers at 683.4 ps
  (``stage_clk``); its select runs through six repeaters to 1,280 mux
  inputs, the last (``load_slew82933``, BUFx16f) driving 100 of them with
  212 ps of slew at the far ones and 66 ps of wire.
- The touch-up round's estimates. The round timed every net that it added
  or changed with no wire (``[WARNING EST-0027] no estimated parasitics.
  Using wire load models.``): it counted setup +0.1 ps and hold +5.6 ps,
  and the extraction gave -92.8 ps and -14.9 ps.
- The tile clock pins. At the final database's clock pins of the tiles the
  slew at SS was 15, 195, 87, 121, 35, 49, 34 and 14 ps (tiles 0 to 7;
  ``g_tile[1]`` and ``[3]`` hang on one delay buffer that also drives an
  SRAM gate, 160 um from tile 1's pin). The tile's timing view carries its
  clock latency at an ideal pin, and the flat check's tile registers came
  out later than the flow's sum of pin arrival and view latency by about
  27, 17, 20, 7, 10, 7 and 2 ps (tiles 1 to 7 against 0), in the order of
  those slews.
- The hold at SRAM pins. The final database's FF hold misses lie at the
  two SRAMs that the touch-up round gave clock buffers
  (``g_imem[1]`` macro 3 and ``g_imem[0]`` macro 2), whose clocks came out
  later than the round's estimate.

The trial: touch-up rounds of commit 7c1f63d
--------------------------------------------

Commits 7d580c1, 6f2859a and 7c1f63d changed the touch-up round and ran it
twice (``eco_touch_up_rounds`` 2) on the main round's database of
``runs/030``:

- changed nets timed on their global routes (``est::set_parasitics_src
  detailed_routing``) or on their placement, every other net on the
  extraction; repair_design still runs first, since with that source it
  stopped on a net whose global route did not reach all its pins
  (RSZ-0074);
- a tile clock pin above 100 ps of slew gets a buffer of its own, fed from
  the delay-chain net that brings the worst tile nearest to the target
  (40 ps at first: that run's buffers and taps on four tiles left tiles 4
  and 6 about 40 ps late on the estimate, and it was stopped);
- a register that launches setup misses over 20 ps after its capture clock
  moves onto an earlier leaf of the same clock and gate within 60 um (the
  first version read the path objects after the first move and the
  session crashed);
- a delay cell more than 20 um from its single load moves beside it ahead
  of the round's last hold repair.

The main round's code did not change between commit cc0c036, which made
its database, and these commits (``eco_common.tcl`` renamed a procedure;
``eco.tcl`` moved the round loop into ``eco_touch_up_rounds.tcl``). Its key
(``5_eco_main.stamp``, ``5_eco_main_grt.stamp``) was written again by hand
for the new file layout, so that the stage started at the touch-up rounds.

``make build/alu_top/5_eco.odb NUM_THREADS=12`` (22:23 UTC onwards):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Round 1 repairs
     - 2 SRAM clock buffers, tile 1's buffer on ``delaynet_53_clk`` (estimate
       +1.5 and +16.9 ps from the target at SS and FF), 1 launching register
       moved (``g_merge[0].u_merge.hit0``), 1,773 delay cells moved beside
       their loads, 2,184 cells new, moved or resized, 3,741 nets; on its
       own estimate setup 0.0 ps and hold +5.6 ps
   * - Round 1 detailed route
     - 45.5 min, 11,921 violations after the first pass, 0 at the end
   * - Round 1, extracted
     - setup -91.7 ps at SS (TNS -3.69 ns, ``match_adata[99]`` into
       ``in_adata[99]`` through two delay cells), hold -29.9 ps at FF (TNS
       -1.26 ns), 130 and 86 slew-limit violators at SS and FF, worst
       532.8 ps (88 pins of one net); tile 1 at -40.9 ps from the target
       against the estimate's +1.5 ps
   * - Round 2 repairs
     - on its own estimate setup -27.8 ps and hold -18.8 ps at FF; 1,189
       cells new, moved or resized, 2,190 nets
   * - Round 2 detailed route
     - 10,665 violations after the first pass, 0 at the end; the stage
       7,335 s in all, 15.5 GB at its peak
   * - Stage result, extracted (``5_eco_slack.txt``, ``5_eco_clock_tree.txt``)
     - setup -72.6 ps at SS (TNS -5.32 ns), hold -31.6 ps at SS and
       -46.4 ps at FF (TNS -2.84 ns; ``g_tile[1]`` into ``co_result[168]``,
       the tile clocked early); clk port-register window 101.4 ps at SS
   * - The same, OpenSTA session (1 thread)
     - 41 and 40 slew-limit violators at SS and FF, worst 387.6 ps at FF
       (``hdr_out_data[33]`` SE)

The trial's result misses hold by three times the eleventh pass's (-46.4
against -14.9 ps at FF) and its port-register window is wider (101.4
against 86.3 ps); only its worst setup path is shorter (-72.6 against
-92.8 ps). The flow therefore goes back to the touch-up round of the
eleventh pass (commit 976e39f): the trial's two files stay in
``flow/alu_top/trials/``, outside the build and CI, and run at commit
7c1f63d. The eleventh pass's final database stays the block's result and
the source of the hand-off views.

What the trial shows
--------------------

- Timing changed nets on global-route or placement estimates did not close
  the gap to the extraction: round 1 counted setup 0.0 ps and hold +5.6 ps
  and came out at -91.7 ps and -29.9 ps.
- Moving every far delay cell beside its load left the drivers ahead of
  them carrying the wire: the extraction's slew violators went from 45
  (the main round's) to 176 on the round's count, and the hold that the
  moves took away was repaired on the estimate only.
- The tile buffer removed the slew at tile 1's pin (195 to 20.6 ps), but
  the tap chosen on the estimate clocked the tile 40.9 ps early once
  extracted.

None of the three causes of item 2 is mended in the block's result.

The flow of commit 976e39f, run again from the same main round
(``make build/alu_top/5_eco.odb NUM_THREADS=12``, 00:27 to 01:16 UTC,
2,912 s), made the eleventh pass's ECO database again: 12 Vt swaps, 109
cells and 269 nets in its touch-up round, routed on the first try, setup
-92.8 ps (TNS -5.66 ns) and hold +5.5 ps at SS, port-register window
86.3 ps, and a ``5_eco.odb`` byte for byte the same as ``runs/030``'s (the
SPEF differs in its date line). The final stage's inputs are therefore
unchanged, and the final database and hand-off views of ``runs/030``
stand.

Sign-off
--------

``signoff run signoff/alu_top.toml -j 6 --record`` on the eleventh pass's
final database, with commit 84e3d65's pending list and the locked limits
(23:52 to 02:49 UTC; it ran beside the ECO runs above, which did not
change ``6_final.*``)::

   SIGNOFF OPEN alu_top (not signed off): 26 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=312.47 setup_slack_ns=-0.092765
            hold_slack_ns=-0.014933 timed_endpoints=1.648e+05

- sdc: PASS, 39 of 39 items, with the reset pins' capture budget.
- slack, electrical and clocks: open, with runs/030's figures: setup
  -92.8 ps at SS and hold -14.9 ps at FF in every mode; 97, 106 and 111
  slew misses at SS, TT and FF, worst 379.9 ps; clock-pin slew 89.1 ps
  at TT at ``g_imem[1].u_imem.g_macro[3].u_sram.mismatch[8]``, 6 pins.
- passed, among the 26: lock, bench, mutants, gatesim, equiv, grid, ir,
  power, placement, crossings, macros, parasitics, corners, lvs, drc
  (sample), exceptions, constrained, routing, levels and goals.

The project's scripts were not run again: the database is runs/030's, and
their results there stand (flat timing and port skew fail).

Not run or not checked
----------------------

- The trial's final stage, hand-off views and the project's scripts did
  not run on its databases; its figures are the flow's own extraction
  reports and the OpenSTA session named above.
- The hand-off views were not read back by another tool.
