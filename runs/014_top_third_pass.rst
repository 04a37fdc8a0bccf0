Top: third pass, with the spine enable register (RTL freeze)
============================================================

The top was built again from synthesis with the final tile's views (from
its routed database, ``build/alu_tile/views``, each corner in its own
session) and 8 threads. Changes since the second pass (``runs/012``,
``runs/013``):

- **RTL (commit 2e93d0a).** The spine's root clock gate takes its enable
  from a register, ``spine_enable``, loaded with
  ``~core_reset & (hdr_in_valid | |valid[6:1])``. That equals the OR of
  ``valid[7:1]`` that the gate read before at every edge after the first
  core reset, since the valid bits shift in ``hdr_in_valid`` and clear in a
  core reset. The RTL bench's clock-gate check still compares the gate's
  clock with ``|valid[7:1]``, not with the register.
- **Clock script.** After the tree, the register's clock pin moves to the
  ungated clk leaf nearest the gate among those whose registers arrive
  within 20 ps before to 25 ps after the mean (this pass: 22.2 ps after,
  the leaf's driver 107.3 um from the gate), and the register moves beside
  the gate.
- **Slew and capacitance repair at global route** again (1,227 slew and 7
  capacitance misses mended: 799 cells resized, 440 buffers).
- **ECO:** routing obstructions on M1 to M6 over each tile's open strip
  (the 0.451 um above the abstract's obstructions), and the signal nets
  with a shape there routed again (see below).

The first try of this pass clocked the register from the input gate's
net, as ``runs/012`` had estimated. After the tree and repair that gave
the spine gate +62.1 ps but put the register 157 ps before the mean, which
breaks the port window (it is a port register, fed by ``hdr_in_valid``),
and its scan successor missed hold by 137.1 ps, which hold repair could not
mend. It was stopped at global route, and the clock script changed as
above.

Function checks on the RTL of commit 2e93d0a (``signoff run
signoff/alu_top.toml --only lock,design,bench,coverage,mutants -j 4``):
design, bench, coverage and mutants PASS; ``scripts/clock_gate_check.py``:
all ten tests PASS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result at the slow corner (SS) and the fast corner (FF)
   * - Synthesis, floorplan
     - 34 s, 78 s
     - as in the second pass
   * - Placement
     - 722 s
     - 55,961 instances (10,913 taps), 41.5% utilization, SLVT 1.9%; SS
       setup +10.9 ps, ideal clocks
   * - Clock trees and repair
     - 828 s
     - before repair SS setup -626.6 ps, FF hold -130.8 ps; after repair SS
       setup -127.1 ps (TNS -1.68 ns), SS hold +7.5 ps, FF hold -31.8 ps;
       clk mean 710.2 ps, skew 288.0 ps, port window 78.8 ps against
       41.7 ps; spine gate enable -1.8 ps, its clone +45.8 ps, the
       register's input +60.7 ps (placement-estimate parasitics)
   * - Global route, slew repair, global route again
     - about 40 minutes
     - no overflow, 30.7% usage; SS setup -404.3 ps (TNS -115.3 ns), FF
       hold -78.3 ps; 131 slew misses left
   * - Detailed route
     - 8,623 s for the whole route stage
     - 27,822, 2,745, 1,946, 94, 47, then 1 violation from the seventeenth
       pass to the last (a metal spacing on M3 between VSS and a signal at
       x 366.05, y 101.54 um)
   * - Extracted
     - 
     - SS setup -381.0 ps (TNS -81.9 ns), SS hold -50.4 ps, FF setup
       -170.2 ps, FF hold -66.3 ps; clk mean 738.9 ps, skew 306.1 ps, port
       window 89.1 ps

The ECO stage (3,099 s) found 8 open strips, from 48.419 to 48.870 um of
the tile master (mirrored at the south row), put routing obstructions on M1
to M6 over them, took out the wires of the 28 signal nets with a shape
there, and routed them again in detail: 139, then 55, 5 and 1 violations,
ending with the same single M3 spacing violation as the route stage. No
shape is left over a strip; the stage fails if one is. The final stage
(683 s) swapped 269 drivers of slew misses to SLVT and left 50 slew and
capacitance misses: SS setup -381.0 ps (TNS -80.7 ns), FF hold -66.3 ps;
2,818,835 instances, of them 2,751,996 fill; utilization 42.3%, SLVT 2.1%.

Paths on the extracted route (``report_checks`` on ``5_route.odb`` with its
parasitics, not sign-off):

- The spine gate's enable meets: +46.0 ps, its clone +108.8 ps (SS). In the
  second pass it missed by 48.3 ps after the tree.
- The worst setup paths run from the spine into the far east tiles, for
  example to ``g_tile[7].u_tile/in_adata[163]``: -381.0 ps at SS and
  -170.2 ps at FF.
- The worst hold paths end in the configuration registers
  (``u_cfg_regs.group_word[*]``), -66.3 ps at FF; hold repair ran only
  after the tree in this pass.

Sign-off and project scripts on the third pass
----------------------------------------------

``signoff run signoff/alu_top.toml --only slack,clocks,electrical,macros -j 8
--out build/signoff/alu_top_sub`` was started on the final database at
04:53 UTC. Its timing sessions ran one at a time, about 7 minutes each, and
after 45 minutes two of its twelve had ended, so it was stopped before the
landing and gave no verdict. No sign-off figure of this pass is quoted
here; LVS, routing, DRC, IR drop and the rest of the run were not run on it.

The project's scripts on the final database (``scripts/run_signoff.sh``
steps, run one by one):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/vt_share.py``
     - PASS: SLVT 2.5% of the top's 55,908 counted cells (tile 7.9%)
   * - ``scripts/scan_flush.py`` (top)
     - PASS: all 48 chains shift end to end, the enable register among them
   * - ``scripts/reset_xcheck.py`` (top)
     - PASS: no control output unknown after reset
   * - ``scripts/flat_timing.tcl`` (both netlists, each tile's SPEF, four
       modes, SS and FF, 8 sessions, 989 s)
     - FAIL: func and capture at SS setup -1017.5 ps (TNS -445.0 ns, 3,504
       endpoints, 2,956 of them through tile pins), worst
       ``ir_adata[163]`` to ``g_tile[7].u_tile/adata_t1[163]``; at FF setup
       -563.8 ps (446 endpoints); hold -50.4 ps (SS) and -66.3 ps (FF),
       worst ``u_cfg_regs.group_word[23]`` to ``group_word[27]/SI``; shift
       meets setup, misses the same hold; every one of 26,229 register
       clock pins timed in every mode
   * - ``scripts/port_skew.tcl`` (func, SS and FF)
     - FAIL: at SS, 4,623 tile port registers lie outside 41.7 ps of the
       top registers that feed them or take their results: tiles 0, 2 and
       6 are clocked 792 to 810 ps against a top mean of 739 ps; at FF, 273

The flat setup miss into tile 7 (-1017.5 ps) is 636 ps worse than the
top's own timing at that tile's pin through the tile's Liberty view
(-381.0 ps). The two agree on the start point and the tile; the gap between
them was not traced and is listed as open.


Tile IR experiment
------------------

The tile's remaining IR miss (``runs/011``) was tried with more feed
points: a copy of ``signoff/alu_tile.toml`` with a VDD feed point added at
x 95.9 um on each of the nine VDD M6 straps (as if a top M7 VDD strap ran
near each tile's east end), and ``signoff run --only ir`` on the routed
tile of ``runs/011``. VDD fell from 0.669% to 0.553% (worst 3.87 mV), and
VSS stayed at 0.629% at (96.579, 3.24), 0.54 um from a VSS feed point. The
VSS drop therefore lies along the M1 and M2 rails from the last M5 strap
(x 93.78 um) to the core's east edge: an M5 strap of each net near that
edge mends both, and moves the tile's pins, so it waits for the next tile
pass, with a top rebuilt on its views.

Layout
------

M7 of the final top (signal wires and straps; ``scripts/layout_picture.tcl``
with ``PICTURE_LAYERS=M7`` at 0.6 um a pixel):

.. image:: 014_top_final.png
