Top: seventh pass, stage 3 copied for each tile column, to detailed route
=========================================================================

The seventh pass was built from synthesis with 8 threads on the RTL of
commit 7ab79ba and the flow of commit 9d01b17, on the tile's final views
(``runs/018``). Synthesis, floorplan and placement ran beside a function
run of the new RTL, the route stage beside analysis sessions and a second
build (below). Figures come from the flow's reports and from OpenSTA
sessions on the stage's database (placement parasitics with M5's
clock-wire figures after the tree, global-route parasitics after global
route), not from sign-off.

Changes and why
---------------

- **RTL: stage 3's header and action data, one copy for each tile column**
  (``g_column[c]``, commit 7ab79ba). On the sixth pass's global route a
  single register for each bit drove all eight tiles' pins across the
  spine: 933 ps from ``ir_adata[235]`` to ``g_tile[7].u_tile/in_adata[235]``
  at the slow corner, setup -225.0 ps, 697 tile input pins missing
  (``runs/020``). The copies add 3,840 registers on ``ir_clk``. The top's
  function checks (lock, design, bench, coverage, mutants) pass on it, with
  the same one surviving mutant in the SRAM wrapper's BIST compare.
- **Clock tree on M5's clock-wire estimate again** (``flow/alu_top/clock.tcl``),
  since the platform's estimate put clk's mean 94 ps above global route's
  on the sixth pass.
- **Clock balance at global route** (``flow/alu_top/route_clock_balance.tcl``,
  called from the common route stage after its first global route): every
  gated branch, the free-running register tree, each tile and axi_clk are
  measured on global-route parasitics at the slow corner against clk's
  mean, moved up a chain of one-sink buffers or delayed, the changed nets
  routed again incrementally, for three rounds; the constraints are then
  read again so that the port budgets' reference register is the one
  nearest the mean on these parasitics. On the sixth pass's global-route
  database it took the port window from 198.5 to 102.1 ps and the
  free-running branch from +95.3 to +3.4 ps.
- **Hold repair at global route** may place 1% of the instances (0.3%
  before).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (SS unless named)
   * - Synthesis, floorplan
     - 31 s, 134 s
     - 42,443 cells, 5,972 um2 of standard cells
   * - Placement
     - 2,275 s
     - 77,551 instances (10,913 taps), 43.9% utilization, SLVT 1.4%;
       setup +51.1 ps with ideal clocks
   * - Clock trees and repair
     - 1,229 s
     - gates within -20.5 to +34.7 ps of the mean before balancing, two
       SRAM gates moved up, two gates delayed; axi_clk behind 26 delay
       buffers; tiles +24.3 to +91.8 ps before their balance, -9.2 to
       +59.4 ps after it (tiles 1, 3, 4 and 7 stay late on shared
       drivers); before repair setup -689.8 ps, hold -213.3 ps (SS) and
       -161.3 ps (FF); after repair setup -165.0 ps (TNS -24.9 ns), hold
       +4.4 ps (SS) and -23.6 ps (FF); clk mean 795.4 ps, port window
       165.0 ps, worst ``g_imem[1].u_imem.read`` on a free-running leaf at
       the west end (+165.0 ps)
   * - Global route, reserves 0.1, 0, 0 on M3, M5, M7
     - 
     - no overflow (27.9% usage); 356 hold delay cells taken out ahead of
       it on paths that miss setup
   * - Clock balance on global-route parasitics
     - 
     - see "Clock at global route"; port window 103.7 ps after it
   * - Slew and capacitance repair, hold repair
     - 
     - 51 slew misses, 54 buffers; hold repair on 3,023 endpoints stopped
       at its buffer limit (RSZ-0060) after 904 buffers, worst -17.6 ps at
       an SRAM's ``we_in``, its total still falling
   * - Second global route
     - 68 minutes from the stage's start to here
     - no overflow (28.0% usage); setup -152.3 ps (TNS -76.0 ns), hold
       +7.8 ps at SS and -75.0 ps at FF (TNS -7.40 ns); clk mean 793.2 ps,
       port window 125.0 ps (SS) and 129.0 ps (FF), worst an SRAM
       wrapper's mismatch register behind a clock leaf with 519 ps of slew;
       axi_clk window 6.7 ps; 26 slew misses
   * - Detailed route
     - from 00:14 UTC
     - violations after each pass: 34,313, 9,929, 9,782 (3,115 of them M3
       shorts), 1,601, 749, 413, 341, 285, 284, 257, 142, 72, 45, 43, 37,
       36, 36, 36, 35, 35, 35 (28 M3 shorts, 6 metal spacings on M2 and
       M3, one M5 short); still routing, about five minutes a pass, when
       this record was written

Timing at global route was not near met. The detailed route was let go on
all the same, so that this pass's grid, routing and extraction reach
sign-off: the top has had no sign-off IR run since the third pass, whose
grid has since been rebuilt (M7 straps every 5.76 um, M8 and M9 meshes),
and the causes of the remaining misses (below) are known and are being
mended in the next pass, not by this database.

Where global route misses
-------------------------

An OpenSTA session on ``5_1_global_route.odb`` with its global-route
parasitics (both corners), grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Worst (ps)
   * - BIST mode register, SRAM ``wd_in``
     - 1,248
     - -151.5
   * - ``request`` (AXI side), ``u_cfg_regs`` staging words, command
     - 48
     - -152.3
   * - ``match_adata`` ports, ``in_adata``
     - 117
     - -141.6
   * - ``u_cfg_regs.command_table``, ``staging``
     - 284
     - -66.3
   * - ``hdr_in_data`` ports, ``in_header``
     - 7
     - -63.9

The tile input pins (697 endpoints down to -225.0 ps on the sixth pass) and
``ir_vliw`` (815, -157.2 ps) no longer miss. What is left:

- One register holds the BIST mode (``mbist_active``) and selects all 1,280
  write-data bits and every SRAM wrapper's ports across the spine.
- The AXI-side ``request`` path into the staging words runs through two
  HB4xp67 hold cells of 129.8 and 138.5 ps at the slow corner.
- ``match_adata[100]`` reaches its register through two HB4xp67 cells of
  182.0 and 223.2 ps (slews of 232 and 143 ps), while the input beside it
  meets hold at the slow corner by 36.7 ps with one. The input budget
  counts from the reference register ``rd_adata[229]``, whose late
  arrival at the slow corner (840.9 ps, derated) stands against the
  capture register's early one (765 ps), as in ``runs/020``.
- Hold at the fast corner: ``bist_address`` into SRAM ``addr_in`` (-75.0 ps),
  BIST element into ``we_in`` (-67.2 ps), ``staging`` into ``wd_in``
  (241 endpoints, -47.5 ps): the SRAMs' clocks are late behind slow leaves
  (below).

Clock at global route
~~~~~~~~~~~~~~~~~~~~~

The balance, round 0 to round 3 (offsets from clk's mean at SS):

.. list-table::
   :header-rows: 1

   * - Branch
     - Round 0
     - After round 3
     - Moves
   * - free-running (385 registers)
     - +82.4
     - +0.5
     - up 4 buffers, one delay buffer
   * - ``u_ir_gate`` (6,400)
     - -20.5
     - -5.4
     - one delay buffer
   * - ``u_in_gate`` (1,292)
     - -12.8
     - -3.8
     - one delay buffer
   * - ``u_out_gate`` (1,024)
     - +71.7
     - +56.6
     - none: it hangs alone on ``clone_1_u_spine_gate.u_icg``, a copy of
       the spine gate that timing repair had made, on a leaf of the tiles'
       tree
   * - ``u_cfg_regs.u_stage_gate`` (1,280)
     - +20.1
     - +4.3
     - none needed after round 0
   * - tiles
     - -4.7 to +53.4
     - -0.6 to +40.8
     - tiles 1 and 3 up together, tiles 2, 5 and 6 delayed (one buffer
       moved a tile by 32 to 64 ps, not 24), tile 5 up again
   * - axi_clk (106)
     - +8.2
     - -5.6
     - none

After the repairs and the second global route, 17 clock nets had a register
clock pin above 75 ps of slew at the slow corner (sign-off's limit is 60 ps
at the typical corner): eleven leaves of the SRAM gates' trees around the
macros (worst 519.1 ps, 19 sinks on 98.9 fF), five of the free-running tree
and two delay nets. The placement estimate on M5 had shown none.

The next changes, tried on this database
----------------------------------------

A copy of ``5_1_global_route.odb`` was put through the route stage's clock
steps with changes of a second build: clock nets with a register clock pin
above 70 ps at SS split in two (the far half of the sinks onto a copy of the
driver at their centroid), in two rounds, 35 splits; then the balance, in
which a gate alone below another gate moves with it. The output bank went
from +50.8 to +12.1 ps by moving the spine gate's copy onto its leaf's
input net; the port window went from 125.0 to 98.4 ps, the worst now an
SRAM wrapper's mismatch register. Delay steps overshot (one buffer of an
expected 24 ps moved the SRAM gates by about 30 ps, a tile by 52 to 64 ps),
and passing a repeater on a long wire made tile 3 later (+33.3 to +40.7 ps):
the second build now delays only for at least 0.65 of a step, counts 50 ps
for a tile, and moves only where the move halves the offset.

The second build, to its route stage
------------------------------------

The second build (RTL commit 13cd513, flow of the merge a81c1fc; its
clock-stage comment was corrected after its tree stage ran, and its route
stage was started again after a first start stopped on stale parasitics in
the leaf split, EST-0104, since mended) ran beside this pass's detailed
route with 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (SS unless named)
   * - Placement
     - 2,902 s
     - 78,098 instances, 44.0% utilization
   * - Clock trees and repair
     - 1,924 s
     - clk mean 721.2 ps before repair (795.4 ps in this pass), port window
       90.8 ps; after repair setup -331.3 ps (TNS -12.0 ns), hold +7.4 ps
       (SS) and -71.5 ps (FF), port window 90.2 ps (SS) and 60.0 ps (FF)
   * - Route stage
     - from 02:26 UTC
     - 1,548 hold delay cells taken out ahead of global routing; no
       overflow at the first global route; 41 clock nets split for slew;
       then the balance: free-running branch +60.3 to -3.6 ps, output bank
       +38.3 to +19.6 ps (its gate's copy of the spine gate moved onto its
       leaf's input net), every branch and tile within -20.6 to +21.7 ps of
       clk's mean (710.9 ps), port window 52.9 ps at SS (this pass: 103.7 ps
       at the same step); in hold repair when this record was written

Its worst setup path after the tree is ``match_adata[111]`` through three
HB4xp67 cells of 176.7, 245.0 and 197.1 ps at the slow corner (-331.3 ps):
hold repair after the tree, at both corners at once, meets the inputs' hold
at the fast corner with delay cells that the slow corner's budget cannot
carry. The input budget counts from a reference register's clock pin
(``at_mean_arrival``), which takes the 5% derates on both insertion delays,
as in ``runs/020``; ``mean_clock_arrival``, which gives the mean as a number,
would take the launch side without its derate, but gives one number for both
corners in the flow's two-corner sessions, so it is not a drop-in change.

Next
----

- The second build (RTL: one BIST mode register for each SRAM pair; flow:
  the splits and balance changes above, the clock gates kept from repair,
  hold repair at global route up to 2% of the instances, and delay cells
  trimmed again on global-route parasitics after hold repair), from
  synthesis to global route.
- Hold delay on input and AXI paths without two HB4xp67 in a row.
- Finish this pass's detailed route (35 violations left after 21 passes,
  mostly M3 shorts), then the ECO and final stages and a sign-off run of
  its grid's IR drop. Its first passes were slow to converge (9,782 after
  three, against 1,946 on the third pass at reserves of 0.3, 0.1 and 0.1),
  so the smaller global-route reserves that cured the fifth pass's overflow
  cost the detailed router; the reserves are to be set again from the
  violations' places.

Placement density of the global-route database with the M7 straps
(``scripts/layout_picture.tcl`` with ``PICTURE_LAYERS=M7`` and
``PICTURE_HEATMAP="Placement Density"`` at 1.6 um a pixel):

.. image:: 021_top_global_route.png
