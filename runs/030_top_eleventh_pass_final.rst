Eleventh pass: the ECO ends, final top, hand-off views and sign-off
===================================================================

The top's route stage database of ``runs/029`` (constraints of commit
a3625de, 12 threads) was taken through the ECO and final stages with the
ECO of commit cc0c036, ``make build/alu_top/5_eco.odb NUM_THREADS=12``
(14:24 to 16:01 UTC, 5,814 s) and ``make top-final NUM_THREADS=12`` (final
stage 391 s). Figures come from the flow's logs and reports, OpenSTA
sessions, the project's scripts and the sign-off command, as named. Timing
into and out of the SRAMs rests on the macro's typical-only model, and
those figures are estimates; so are the power and IR figures.

ECO: each detailed route in a session of its own
------------------------------------------------

In ``runs/029`` the main round's detailed route of its 1,154 changed nets
stopped on DRT-1231 (a pin without access point) at the SE pins of
``in_header[479]`` and ``g_column[1].header[684]``, and the next try, in
the same session, began with the stopped try's 2,553 violations and
stalled at 3,468. Commit cc0c036 writes each round's database after its
incremental global route (``5_eco_main_grt.odb``, ``5_eco_grt.odb``, with
a check that every net to route has guides in it) and runs each try of the
detailed route, its antenna check, fill, write and extraction in a new
OpenROAD session (``flow/alu_top/eco_route.tcl``). A pin that a try found
without access point has its net's wires taken out for the next try; one
that fails again moves its cell two sites, as before. The main round's
repairs stand with a key of their own (``5_eco_main_grt.stamp``), so a
rerun whose repairs are unchanged goes straight to the detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Main round repairs (the same as ``runs/029``, figure for figure)
     - 137 Vt swaps, 76 delay cells made smaller, 590 cells new, moved or
       resized, 1,154 nets to route again; on the route's parasitics SS
       setup +0.2 ps, hold +5.4 ps; database written about 10 minutes
       into the stage
   * - Detailed route, try 1
     - DRT-1231 at ``in_header[479]`` SE after 2 min 23 s of the first pass
   * - Try 2 (that net's wires out)
     - 8,761 violations after the first pass, 1,133 after the second,
       then DRT-1231 at ``g_column[1].header[684]`` SE
   * - Try 3 (both nets' wires out)
     - 8,808 violations after the first pass, 0 at the end; 0 antenna
       violations
   * - Main round, extracted
     - SS setup -89.8 ps (TNS -4.89 ns), SS hold -4.3 ps; the touch-up
       round counted FF hold -20.5 ps and 45 slew or capacitance misses
   * - Touch-up round
     - 2 SRAM clock buffers, 4 clock-pin changes, 5 smaller delay cells,
       12 Vt swaps, 109 cells new, moved or resized, 269 nets; on its own
       estimate SS setup +0.1 ps, hold +5.6 ps; routed on the first try
       with 0 router and 0 antenna violations
   * - Stage result, extracted
     - SS setup -92.8 ps (TNS -5.66 ns), SS hold +5.5 ps; clk port window
       86.3 ps at SS against 41.7 ps, worst
       ``g_imem[0].u_imem.g_macro[0].u_sram.mismatch[1]``

The cause of DRT-1231 is still not found. A ``pin_access`` run (2 threads)
on the main round's database as written for the detailed route gave every
one of the 232,245 signal pins of standard cells a preferred access point.

Final database
--------------

From the final stage's reports (``6_slack.txt``, ``6_summary.txt``,
``6_clock_tree.txt``, ``6_electrical.txt``):

- setup -92.8 ps at SS (TNS -5.66 ns), +173.6 ps at FF; hold +5.5 ps at
  SS, -14.9 ps at FF (TNS -53.6 ps);
- 92,214 instances without fill (2,617,694 fill cells, 10,913 taps), cell
  area 66,107.6 um2, 45.1% utilization, SLVT 1.3%;
- clk at SS: mean 716.4 ps, skew 287.3 ps, port window 86.3 ps; axi_clk
  port window 7.1 ps;
- 114 slew misses in the stage's report, worst 379.9 ps (limit 320 ps).

The worst setup path at SS (OpenSTA on ``5_eco.odb`` and its SPEF) runs
from ``u_cfg_regs.command_table`` through a chain of buffers to 100
staging-register selects: the touch-up round's repeater ``wire83759``
(BUFx16f) drives 80.9 fF, and its far loads see 336.6 ps of slew and
111.7 ps of wire. The launching register's clock arrives 79.5 ps after the
capturing one's (763.0 against 683.5 ps). All 89 failing endpoints are
``staging[*]`` registers.

M7 of the final top (``scripts/layout_picture.tcl`` with
``PICTURE_LAYERS=M7`` at 1.6 um a pixel, ``QT_QPA_PLATFORM=offscreen``):

.. image:: 030_top_final.png

A second touch-up round (experiment)
------------------------------------

Commit 0892a6d lets touch-up rounds repeat, each on the extraction of the
one before (``eco_touch_up_rounds``). Before that commit, the same code
ran a second round by hand on a copy of ``5_eco.odb`` in a build folder of
its own (``BUILD_DIR``, 4 threads): 114 Vt swaps, 2 clock-pin changes, 36
cells new, moved or resized, 74 nets; routed on the first try with 0
violations. Its extraction (OpenSTA, SS and FF):

- setup -180.6 ps at SS, but TNS -0.81 ns (from -5.66 ns); hold +6.3 ps
  at SS and -6.6 ps at FF (from -14.9 ps); 126 slew or capacitance
  violator lines;
- the new worst path: ``g_imem[0].u_imem.g_macro[3].u_sram.bist_mode``
  into ``g_imem[1].u_imem.g_macro[3]`` ``addr_in[5]``, where that
  round's hold repair put an HB4xp67 (``hold83855``) on 18.6 fF: 325.3 ps
  and 430.1 ps of slew once routed (an estimate on the SRAM's typical-only
  model).

The commit therefore keeps one round. Before more rounds can help, hold
delay cells ahead of SRAM pins have to sit at the pins.

Hand-off views
--------------

``make handoff NUM_THREADS=4`` (16:19 to 16:34 UTC) wrote, in
``build/alu_top/views/``: ``alu_top.lef``, ``alu_top_SS.lib``,
``alu_top_TT.lib`` and ``alu_top_FF.lib`` (func mode, one session a corner),
and ``alu_top_func.sdc``, ``alu_top_shift.sdc``, ``alu_top_capture.sdc``
and ``alu_top_mbist.sdc`` (about 1.0 MB each, no ``source`` line), beside
``6_final.v``, ``6_final.spef`` and ``6_final.gds``.

Project scripts on the final database
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_flush.py alu_top`` (with the tile's final database)
     - PASS: 48 of 48 chains shift end to end, not inverting
   * - ``scripts/reset_xcheck.py alu_top``
     - PASS: no control output unknown after reset (``scan_out`` 48 bits,
       ``axi_rdata`` 32 bits known; ``hdr_out_data`` may be unknown until
       a header has left)
   * - ``scripts/power_ratio.py``
     - PASS: idle to peak standard-cell power 0.3% (tiles, 0.338 against
       118.568 mW), 2.1% (top's own cells, 2.734 against 133.015 mW),
       1.2% (block)
   * - ``scripts/flat_timing.tcl`` (8 sessions, 2 at a time, 735 s)
     - FAIL: setup -92.8 ps at SS (207 endpoints, TNS -6.72 ns, the same
       ``staging`` paths), hold -14.9 ps at FF (22 endpoints, TNS
       -63.9 ps, ``bist_mode`` into an SRAM address), in every mode; hold
       out of the tiles -4.1 ps at FF (``g_tile[0]`` ``out_result[41]``),
       into the tiles +2.6 ps
   * - ``scripts/port_skew.tcl``
     - FAIL: 1,412 tile port registers at SS and 12 at FF lie outside
       41.7 ps of the top registers that feed them or take their results;
       ``g_tile[1]`` (753.4 ps mean) and ``g_tile[5]`` (736.4 ps) are
       clocked late against top registers at 708.8 and 695.9 ps (SS)

A first ``flat_timing.tcl`` call with ``-jobs 4`` stopped on its argument
check ("-jobs must be 1, 2 or 3") and was run again with 2.

The BIST case and the surviving mutant
--------------------------------------

Sign-off's ``mutants`` check had one survivor on the top since the RTL
freeze: ``|mismatch`` stuck at 0 in ``rtl/sram_64x256.sv`` for
``g_imem[1].u_imem.g_macro[3]``, whose BIST compare no case had made
fail (the BIST case put stuck bits in three of the ten macros). Commit
8210380 puts a stuck bit in each of the ten macros in turn
(``model/gen_cases.py``, ``tests/cases/mbist.script.hex``).
``signoff run signoff/alu_top.toml --only bench,mutants -j 2`` then
passed the bench (14 of 14) and caught 30 of 30 mutants (and 20 of 20 in
the second sample), with no survivor.

Sign-off
--------

``signoff run signoff/alu_top.toml -j 8 --record`` on the final database
(16:18 to 18:45 UTC, commit cc0c036 checked out, with the pending list of
commit 71017a3)::

   SIGNOFF OPEN alu_top (not signed off): 25 passed; open: slack, clocks,
   electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=312.47 setup_slack_ns=-0.092765 hold_slack_ns=-0.014933
            timed_endpoints=1.648e+05 exceptions=8 excepted_endpoints=20
            cell_area_um2=11910 wire_length_um=2.738e+06

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (open)
     - setup -92.8 ps at SS, ``u_cfg_regs.command_table`` to
       ``staging[1234]``, 89 of 40,110 endpoints, 5.665 ns in all; hold
       -14.9 ps at FF, ``g_imem[0]`` macro 3 ``bist_mode`` to
       ``g_imem[1]`` macro 3 ``addr_in[2]``, 18 endpoints (an estimate);
       the same in func, shift, capture and mbist
   * - electrical (open)
     - 97, 106 and 111 slew misses at SS, TT and FF, worst 379.9 ps at FF
       (``_51606_/A1``, ``hdr_out_data[33]`` SE), at SS 356.9 ps
       (``u_cfg_regs.stage_write_data[0]`` SE); no capacitance miss
   * - clocks (open)
     - clock-pin slew 89.1 ps at TT (limit 60 ps) at
       ``g_imem[1].u_imem.g_macro[3].u_sram.mismatch[8]``, 6 of 12,975
       pins; port skew passes: clk 33.3 ps (``spine_enable`` at 683.1 ps
       against a mean of 716.4 ps), axi_clk 7.1 ps
   * - sdc (open)
     - ``input_delay/capture``: the reset pins' capture budget, the row
       that ``runs/029`` put on the pending list
   * - passed
     - lock, size, design, bench, coverage, structure, equiv, rtl,
       gatesim, mutants (one survivor, before commit 8210380), placement,
       lvs, crossings, drc (300 of 1,500 windows), power, grid, ir (VDD
       1.47%, VSS 1.69% against 1.8%), parasitics, corners, macros,
       constrained, exceptions, routing, levels, goals

The sign-off power figure (312.5 mW, with each tile at its own run's
14.81 mW) is above the eighth pass's 194.1 mW; the cause was not looked
into in this run.

Not run or not checked
----------------------

- The eleventh pass's whole sign-off run took the final database as built
  with the ECO of commit cc0c036; the later commits change the BIST case
  (which that run's function checks did not include) and the ECO's round
  structure (not run to the end in the flow; the second round ran by hand,
  above).
- The hand-off views were not read back by another tool here: their
  content was checked only by their presence (``make handoff``) and by the
  absence of ``source`` lines.
- Where the DRT-1231 failures come from is not known.
