Top: sixth pass, on the tile's final views, to global route
===========================================================

The sixth pass was built from synthesis with 8 threads on the frozen RTL of
commit 2e93d0a and the tile's final views (``runs/018``, written from the
tile's final database one corner a session), with the flow of commits
a030835 (parasitics ahead of the constraints), b8755db (clock tree) and
60e1629 (constraints). Placement and the clock-tree stage ran beside a
rebuild of the tile's route stage (below), so their times are longer than
the stages alone. Every figure comes from the flow's reports or from
OpenSTA sessions on the stage's database with the platform's wire estimate
(``setRC.tcl``, placement parasitics), not from sign-off.

Changes and why
---------------

- **Clock-wire estimate** (``flow/alu_top/clock.tcl``). The tree is built
  and balanced on the platform's clock-wire figures (51 ohm/um), not on
  M5's (19 ohm/um). On the fifth pass's tree the M5 estimate showed the
  banks balanced, while the platform's figures put the input bank 57 ps
  early and the output bank 77 ps late (``runs/019``). On the tile's routed
  database the registers' extracted clock arrivals spread over 30.1 ps,
  against 27.9 ps with the platform's figures and 19.2 ps with M5's. The
  global route below did not bear this change out (see "The clock
  estimates").
- **SRAMs on their leaves.** A first clock-tree database of this pass still
  moved each SRAM one level up its branch. With the platform's figures that
  put one SRAM clock pin on a net of 114.4 fF, 468 ps of slew and 188.6 ps
  of wire delay: the SRAM was clocked 197 ps late, its address missed hold
  by 80.9 ps, which hold repair could not mend, and its mismatch registers
  lay 132.7 ps after the mean. The move is gone; the SRAMs' 50 ps of input
  hold is left to hold repair.
- **Gated branches balanced** to clk's mean arrival at the slow corner: a
  late gate's clock pin moves up one buffer, an early gate gets a delay
  buffer, in rounds, with a window of 20 ps. On the first database the
  window was 10 ps, and steps of 25 to 40 ps overshot (output bank -15.6 to
  +22.2 ps); on the second, every gate started within 15.5 ps of the mean
  and nothing moved.
- **Parasitics before the constraints** (``flow/alu_top/parasitics.tcl``,
  sourced by the common route, ECO and final stages where a level has it).
  The port budgets count from the register nearest the mean arrival, which
  ``at_mean_arrival`` picks once, when the constraints are read. The stages
  read the constraints before any parasitics, so the pick fell on arrivals
  without wires: on the first clock-tree database ``hdr_out_data[159]``,
  74 ps after the placement estimate's mean at the slow corner, which takes
  74 ps from every input's setup and hides input hold misses. Sign-off reads
  the extracted parasitics first. The route stage now estimates them from
  the placement first, and the ECO and final stages read the stage before's
  extraction. The tile has no such file, so its path is unchanged: its route
  stage, rebuilt with the changed common scripts at 6 threads, wrote the
  same reports and the same parasitics as ``runs/018`` (the SPEF differs in
  its date line only).
- **BIST result bound** (``constraints/alu_top.sdc``). Outside BIST mode
  ``mbist_done`` and ``mbist_fail`` have a bound of 830 ps to keep their
  wires timed. It counted from the axi_clk source and so took in the tree's
  836 ps of insertion: -116.9 ps on a path of 111 ps. It now counts from
  the registers' clock pins (``-ignore_clock_latency``), as the BIST mode's
  budget of 837 ps after the mean arrival does.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (SS unless named)
   * - Synthesis, floorplan
     - 40 s, 195 s
     - as the fifth pass
   * - Placement
     - 1,099 s
     - 68,527 instances, 42.8% utilization, SLVT 1.6%
   * - Clock trees and repair
     - 4,593 s
     - gates -15.5 to +12.2 ps from the mean before balancing (no move);
       axi_clk behind 27 delay buffers; tiles -8.0 to +27.0 ps after their
       balance loop (tiles 2 and 6 overshot from -21.9 and -22.5 ps by one
       buffer of about 49 ps); clk mean 828.6 ps, skew 327.4 ps, port window
       72.6 ps (FF 74.6 ps) against 41.7 ps; setup after setup repair
       -16.5 ps (TNS -18.6 ps, the spine gate's enable), after hold repair
       -169.4 ps (TNS -10.33 ns); hold -78.3 ps at FF (TNS -2.30 ns)
   * - Global route, reserves 0.1, 0, 0 on M3, M5, M7
     - 24 min
     - no overflow after ten extra iterations (M2 48.3%, M3 33.2%, M4
       48.2%, M5 29.1%, M6 23.6%, M7 11.6%)
   * - Slew and capacitance repair on global-route parasitics
     - about 38 min
     - 601 slew misses, 839 buffers in 597 nets (it printed nothing past
       its first line for most of that time; the fifth pass's was stopped
       after 10 minutes)
   * - Hold repair on global-route parasitics
     - about 15 min
     - 1,952 endpoints, -92.1 ps to -23.3 ps (TNS -4.04 ns), stopped at its
       limit of 250 buffers (RSZ-0060)
   * - Second global route
     - about 25 min
     - no overflow (31.1% usage); setup -225.0 ps at SS (TNS -145.5 ns),
       hold -28.1 ps at SS and -32.4 ps at FF (TNS -4.40 ns); clk mean
       734.7 ps, skew 386.9 ps, port window 198.5 ps at SS (136.2 ps at FF,
       worst ``g_tile[4].clk_en``); axi_clk window 26.2 ps; 152 slew and
       capacitance misses, worst a tile input pin (623 ps) and the scan
       outputs (436 to 572 ps)
   * - Detailed route
     - 
     - started, then stopped by hand: timing at global route was not near
       met

Where the clock-tree database misses
------------------------------------

An OpenSTA session on the clock-tree database (both corners, placement
parasitics read before the constraints, reference ``staging[954]``) gives
setup -161.2 ps at SS (TNS -8.19 ns) and hold -78.3 ps at FF:

- Setup: 175 ``in_adata`` and 72 ``in_header`` registers (worst -161.2 and
  -88.4 ps), two SRAM write-data pins near -37 ps, and about 30 more within
  15 ps. Hold: 12 ``in_adata`` registers and SRAM ``we_in``, ``ce_in`` and
  ``wd_in`` pins.
- The input ports are held at both ends. An input's delay counts from the
  reference register's clock pin, and the timer gives that launch no
  common-path credit against the capture (clock reconvergence pessimism
  0.0 on these paths), so the 5% early and late derates apply to both whole
  insertion delays: about 83 ps of the slow corner's budget and about 56 ps
  of hold margin at the fast corner at a mean arrival of 829 and 562 ps.
  The match inputs' 415 ps budget then leaves about 286 ps from pin to
  register at SS, while hold wants at least about 57 ps at FF. Hold repair
  meets the second with HB4xp67 delay cells, which are about three times
  slower at SS than at FF on these wires (189.6 and 203.6 ps at SS for two
  cells on one input in the first database), and breaks the first.
- So the insertion delay itself costs the ports: 13 to 20 delay buffers
  stand ahead of the free and lightly gated branches to match the deepest
  branch (the spine gate, then a bank gate, then five levels), whose root
  wires alone take 85 and 129 ps. A shallower tree, or fewer stages below
  the spine gate, is the cure; buffers in place of HB cells on input paths
  would narrow the gap.

Port registers against clk's mean at SS with the platform's estimate: 279
of 7,485 outside 41.7 ps (the first database of this pass: 215 with the
SRAMs moved up but the worst at +132.7 ps; the fifth pass's tree: 2,888):

.. list-table::
   :header-rows: 1

   * - Clock branch
     - Registers
     - Mean, least, most (ps)
     - Outside
   * - ``ir_clk``
     - 2,560
     - +14.8, -27.7, +64.3
     - 148
   * - ``in_clk``
     - 1,292
     - -22.6, -43.8, +10.6
     - 12
   * - ``u_cfg_regs.stage_clk``
     - 1,280
     - +9.9, -27.8, +51.8
     - 1
   * - ``out_clk``
     - 1,024
     - -16.1, -23.3, +5.2
     - 0
   * - ``co_clk``
     - 1,024
     - +15.0, -7.7, +72.6
     - 58
   * - free-running (``clk_regs``)
     - 141
     - +23.5, -11.2, +68.5
     - 44
   * - SRAM wrappers' branches
     - 160
     - -3.6 and +12.3 (means), -30.5, +46.9
     - 16

Global route
------------

The reserves of 0.1, 0 and 0 on M3, M5 and M7 routed this pass globally
without overflow, both before and after the repairs: the fifth pass's
overflow at the column 2 tiles' pin edges is gone.

Timing at global route is not near met, so the pass stops here. An OpenSTA
session on ``5_1_global_route.odb`` with its global-route parasitics gives
the same figures and 3,420 setup endpoints at SS: 815 ``ir_vliw`` registers
(worst -157.2 ps), 697 tile input pins (-225.0 ps), 537 ``staging``
registers (-68.5 ps), and 1,289 SRAM address and write-data pins in
groups of a few (-172.4 ps at worst).

The clock estimates
~~~~~~~~~~~~~~~~~~~

On the clock-tree database with the platform's clock-wire figures, clk's
mean arrival is 828.6 ps and the port window 72.6 ps; on global-route
parasitics (each clock wire on the layer that the router gave it, with that
layer's resistance, 12 to 20 ohm/um on M4 to M7) the mean is 734.7 ps and
the window 198.5 ps, and the tiles, set to the first estimate's mean, move
against the registers.

Which one to trust was then measured on the tile, the one routed and
extracted database at hand: its registers' clock arrivals at SS on the
global-route database with global-route parasitics, against those of the
final database with its extracted parasitics (2,136 registers):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean offset from extraction
     - Standard deviation
     - Spread (extraction 30.1 ps)
   * - global-route parasitics
     - +0.5 ps
     - 1.3 ps
     - 26.6 ps
   * - the platform's clock-wire figures, placement
     - -5.9 ps
     - 3.5 ps
     - 27.9 ps
   * - M5's figures, placement
     - -9.6 ps
     - 3.1 ps
     - 19.2 ps

Port registers against clk's mean at SS on the global-route database with
its global-route parasitics: 470 of 7,485 outside 41.7 ps.

.. list-table::
   :header-rows: 1

   * - Clock branch
     - Mean, least, most (ps)
     - Outside
   * - ``ir_clk``
     - -24.6, -55.7, +4.9
     - 60
   * - ``in_clk``
     - +21.8, +5.6, +39.7
     - 0
   * - ``u_cfg_regs.stage_clk``
     - +26.4, -1.4, +51.6
     - 145
   * - ``out_clk``
     - -13.7, -21.6, -2.6
     - 0
   * - ``co_clk``
     - -0.1, -18.7, +54.2
     - 40
   * - free-running (``clk_regs``, 141 registers)
     - +97.4, +71.8, +198.5
     - 141
   * - SRAM wrappers' branches (80 each)
     - -55.2 and +39.6 (means), -85.1, +69.8
     - 84

The free-running branch sits behind the longest chain of the tree
builder's delay buffers (20), whose cell delays keep their share while the
wire delays shrink, so it moves late as a whole.

So global-route parasitics are the estimate to build and judge the top's
tree on, and by them this pass's tree is worse than the fourth pass's,
which was built on M5's figures (port window at global route 82.6 ps,
``runs/017``). The third pass's sign-off run, the only extracted top so far,
had a port skew of 88.9 ps on a tree built on M5's figures. The change to
the platform's figures is kept in the flow only until a pass builds the
tree on an estimate that matches global-route parasitics; its comment in
``flow/alu_top/clock.tcl`` says so.

A second build of the route stage (a copy of this clock-tree database, with
slew repair moved ahead of global routing onto placement parasitics, an
uncommitted setting) found 100 slew misses there against 601 on global-route
parasitics, so the placement estimate misses five in six; the committed
route stage keeps the repair on global-route parasitics.

Next
----

- Build the tree on an estimate that matches global-route parasitics (M5's
  figures came closer at the top than the platform's), and balance the
  gates and tiles again at global route, before detailed routing.
- Lower the insertion delay: the inputs' derating grows with it, and the
  delay chains ahead of the shallow branches exist only to match the
  spine gate's branch.
- Hold delay on input paths from buffers rather than HB cells; a higher
  buffer limit for hold repair at global route (it stopped at 250 with
  -23.3 ps left and still gaining).
- The broadcast to the tile pins (-225.0 ps at global route) and into the
  SRAMs.
- ``clock_wire_layer`` in ``flow/alu_top/setup.tcl`` is no longer read by
  the top's clock stage; it goes with the next change to that file, which
  reruns every stage.

Placement density of the global-route database with the M7 straps
(``scripts/layout_picture.tcl`` with ``PICTURE_LAYERS=M7`` and
``PICTURE_HEATMAP="Placement Density"`` at 1.6 um a pixel):

.. image:: 020_top_global_route.png
