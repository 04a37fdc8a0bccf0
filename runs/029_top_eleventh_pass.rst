Eleventh pass: clock-pin offset, capture-mode resets, rebuild on a new machine
==============================================================================

Both levels were built from committed files on a new machine (15 cores at
2.45 GHz; the build folder of the tenth pass was gone): the tile with 6
threads and its views with 8 (``make tile-final``, ``make tile-views``), then
the top with 12 (``make top-final NUM_THREADS=12``). The tile's flow is
unchanged. The top's constraints are those of commit a3625de:

- paths between ``clk`` and ``axi_clk`` take 30 ps more setup and hold
  uncertainty in both directions (55 ps and 38 ps), for the offset between
  the two clock pins that the integration notes now allow;
- in ``capture``, and in the flow's own mode, ``rst_n`` and ``axi_rst_n``
  are timed from the mean clock arrival of their own clocks (0 to 60 ps),
  with their hold checks, in place of the asynchronous bound and hold false
  path that ``func`` and ``mbist`` keep.

The tree stage is that of commit 16ad475 (below). Figures come from the
flow's reports, OpenSTA sessions and the project's scripts, as named.
Timing into and out of the SRAMs rests on the macro's typical-only model,
and those figures are estimates.

Tile
----

The tile came out figure for figure as ``runs/018`` and ``runs/025``: first
detailed-route pass 20,268 violations, extracted before the ECO SS setup
-53.3 ps (TNS -180.8 ps) and FF hold +1.9 ps, final SS setup +6.5 ps and FF
hold +8.0 ps. Stage times: synthesis 28 s, floorplan 19 s, placement 112 s,
tree 78 s, route 1,884 s, ECO 1,495 s, final 70 s, views 3 to 22 s each.

``signoff run signoff/alu_tile.toml -j 3 --record`` on that build (06:58 to
about 07:30 UTC)::

   SIGNOFF PASS alu_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record
   figures: power_mw=14.811 setup_slack_ns=0.006488 hold_slack_ns=0.008032
            cell_area_um2=2424.7 timed_endpoints=13207

The project's scripts on the tile's final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_flush.py alu_tile build/alu_tile/6_final.odb``
     - PASS: chains 0 to 3, 534 flip-flops each, not inverting, 65 bits
       shifted out as traced
   * - ``scripts/reset_xcheck.py alu_tile build/alu_tile/6_final.odb``
     - PASS: ``scan_out`` (4 bits) known in every checked cycle after reset;
       ``out_result`` may be unknown, since the tile's data registers have
       no reset and the top qualifies them by its valid pipeline

Top stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (SS unless named)
   * - Synthesis, floorplan
     - 22 s, 119 s
     -
   * - Placement
     - 1,331 s
     - 78,190 instances, 44.0% utilization, SLVT 1.2%
   * - Clock trees and repair
     - 661 s (second run)
     - clk mean 714.7 ps, port window 143.7 ps; setup -144.4 ps (TNS
       -3.10 ns), hold -22.5 ps
   * - Global route and its repairs
     - about 30 minutes
     - no overflow (28.45% usage); setup -72.6 ps (TNS -6.43 ns), hold
       -12.8 ps (SS) and -12.7 ps (FF, TNS -31.9 ps); clk mean 706.6 ps,
       port window 65.1 ps (SS) and 42.6 ps (FF)
   * - Detailed route (second session, from about 08:00 UTC)
     - route stage in all 5,404 s
     - 0 violations after 35 passes; extracted: setup -95.6 ps (TNS
       -11.23 ns), hold -14.5 ps (SS) and -26.1 ps (FF, TNS -1.71 ns); clk
       mean 717.8 ps, port window 51.2 ps at SS, worst
       ``g_imem[1].u_imem.read``

The tree stage first stopped (``make`` run from 06:49 UTC): with the new
constraints, placement left no ungated leaf of ``clk`` within -20 to +25 ps
of the mean, where the tree step puts the spine gate's enable register.
Commit 16ad475 takes the ungated leaf nearest the mean when none lies in the
window. It arrived at +27.4 ps, with its driver 190.7 um from the spine
gate, and the stage's setup repair brought the gate's enable from -543.0 ps
to -2.6 ps.

Inter-clock and reset-pin paths, before and after the constraints
-----------------------------------------------------------------

OpenSTA sessions on the tree database (``4_cts.odb``, placement
parasitics, SS and FF), each with one constraint file and mode: the file of
commit e599eb9 (before) and of commit a3625de (after). Worst slack in ps of
each group of paths, before the stages' hold repair:

.. list-table::
   :header-rows: 1

   * - Paths (mode, corner)
     - Before
     - After
     - Worst endpoint
   * - ``clk`` to ``axi_clk`` setup (func, SS)
     - 197.1
     - 167.1
     - ``axi_rdata[25]``
   * - ``clk`` to ``axi_clk`` hold (func, FF)
     - 85.7
     - 55.7
     - ``axi_rdata[17]``
   * - ``axi_clk`` to ``clk`` setup (func, SS)
     - 64.0
     - 34.0
     - ``u_cfg_regs.register_word[20]``
   * - ``axi_clk`` to ``clk`` hold (func, SS / FF)
     - 10.1 / -122.8
     - -19.9 / -152.8
     - ``u_cfg_regs.read_address[5]`` / SRAM ``ce_in``
   * - ``rst_n`` setup (capture, SS)
     - 281.5 (bound of one period from the pin)
     - -38.7
     - ``axi_awready``
   * - ``rst_n`` hold (capture, SS / FF)
     - no path (hold false path)
     - 149.9 / 80.7
     - ``reset_delay[0]``
   * - ``axi_rst_n`` setup (capture, SS)
     - 116.6 (bound of one period from the pin)
     - 1.2
     - ``u_cfg_regs.register_word[30]``
   * - ``axi_rst_n`` hold (capture, SS / FF)
     - no path (hold false path)
     - -17.7 / -136.1
     - ``u_axi_reset_sync.first_n`` / SRAM ``ce_in``

Every path between the two clocks loses 30 ps, as intended, and the reset
pins now have hold checks in capture. The flow's own mode carries the same
terms, so the tree, global-route and ECO repairs work on them; its report
at the tree stage, with the flow's clock-wire parasitics, had ``rst_n``
into ``axi_awready`` at +57.3 ps and ``axi_rst_n`` into its synchronizer at
-22.5 ps (hold, before repair).

The locked limits give ``rst_n`` no input budget in capture and hold
``axi_rst_n``, through their entry for ``axi_*``, to 830 ps, which would
leave 3.3 ps for its paths into ``clk`` registers. ``signoff run --early``
on the top's synthesized netlist fails ``sdc`` there::

   fail input_delay/capture: axi_rst_n: [0, 0.06] ns as written at SS (min at
   most 0, max at least 0.83); rst_n: no [[timing.port]] gives input_ns

The item stands in ``signoff/pending`` (with its early row).

ECO
---

The main round of the top's ECO (commit a3625de) on the routed database,
from the flow's log (SS; slack on the route's parasitics before the
round's own reroute):

::

   eco: after the Vt swaps SS setup_wns_ps -38.9 setup_tns_ps -758.1 hold_wns_ps -14.5 hold_tns_ps -125.1
   eco: 76 delay cells made smaller; SS setup_wns_ps 0.2 setup_tns_ps 0.0 hold_wns_ps -14.5 hold_tns_ps -125.1
   eco: test-mode hold inputs 49
   eco: 0 delay cells made smaller after hold repair; SS setup_wns_ps 0.2 setup_tns_ps 0.0 hold_wns_ps 5.4 hold_tns_ps 0.0
   eco: main: 137 Vt swaps, 590 cells new, moved or resized, 1154 nets to route again

Its detailed route of the changed nets then stopped, at about 30% of the
first pass::

   [ERROR DRT-1231] Pin in_header\[479\]$_DFF_P_/SE does not have access point

``in_header[479]`` kept its place and master, and its scan-enable net kept
its wires (an OpenDB session on the database just before the detailed
route). The cause was not found. Commit d3a5fd3 reads the router's log
back, moves such a cell two sites aside, legalized among locked cells,
takes the wires off its nets and routes again, at most three times. In
that run (from 10:03 UTC) the first move was followed by the same error at
``g_column[1].header[684]`` SE, a stage-3 register in the spine. The third
try did not converge: 12,297 violations after its first pass, then 4,604,
4,251 and 3,617, and 3,468 from the 21st pass to the 25th, where it was
stopped at 11:01 UTC. Its DRC report is written only at the end, so where
those violations lie was not read. The pass therefore has no
extracted ECO figures, no final database, no hand-off views, and neither
the project's scripts nor the sign-off command have run on its top.

Not run or not checked
----------------------

- ``make handoff`` on the top: the target was checked only as far as
  ``make -n handoff`` (before commit a3625de: "No rule to make target
  'handoff'"; after it, the rule chain down to the final stage) and by
  writing the tile's func-mode SDC with the same script, which came out
  with every value resolved and no ``source`` line (4,755 lines).
- ``scripts/scan_flush.py``, ``scripts/reset_xcheck.py`` and
  ``scripts/power_ratio.py`` on the top, flat timing and port skew: they
  wait for the final database, and stand in ``signoff/pending``.
- The inter-clock and reset-pin reports above are on the tree database
  with placement parasitics, not on an extracted final layout.
