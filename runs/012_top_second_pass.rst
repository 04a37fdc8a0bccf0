Top: second pass to global route, detailed route started
=========================================================

The top was built again from synthesis with the flow of commit f430e26
(8 threads) and the views of this pass's tile written from the tile's
clock-tree database (``build/alu_tile/views_r2``, each corner in its own
session, read through ``TILE_VIEWS``). The tile's final views, from its
routed database, differ from those only in the height of the obstructions
(48.419 against 47.807 um) and in the timing arcs. RTL of commit 04f0769.

Changes since the first pass (``runs/007``, ``runs/008``):

- The channels between the tiles of each row hold no cells: hard placement
  blockages, and no rows, taps or end caps (1,086 rows and 2,172 taps and
  end caps taken out).
- The south pins sit on every eighth free M7 track, not every fourth.
- The legalizer may move a cell anywhere on the die (``legalize_options``);
  the placement's largest move was 51.7 um, the mean 0.7 um.
- Routing skips slew and hold repair at global route in this pass (see
  below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result at the slow corner (SS) and the fast corner (FF)
   * - Synthesis, floorplan
     - 35 s, 61 s
     - die 500 x 300 um, tile columns at 103.68 um, channels of 5.67 um
   * - Placement
     - 722 s
     - 55,670 instances (10,913 taps), 41.4% utilization, SLVT 1.9%; SS
       setup -2.2 ps (TNS -2.2 ps), ideal clocks
   * - Clock trees and repair
     - 824 s
     - before repair SS setup -547.0 ps, FF hold -115.3 ps; after repair SS
       setup -139.0 ps (TNS -5.21 ns), FF hold +5.8 ps; clk mean 709.6 ps,
       skew 279.2 ps, port window 96.8 ps against 41.7 ps; axi_clk mean
       699.5 ps
   * - Global route
     - 773 s
     - no overflow after nine extra passes, 30.7% usage; with no repair, SS
       setup -472.5 ps (TNS -142.1 ns), FF hold -24.9 ps (TNS -0.89 ns),
       1,067 slew misses (worst 967 ps at a spine gate's test enable)
   * - Detailed route
     - started at 22:30 and still in its first pass at the landing
     -

Repairs at global route
-----------------------

Two earlier attempts of this pass ran the repairs at global route, and
neither reached detailed routing:

- Slew repair took 11 minutes (1,195 slew and 8 capacitance misses, 813
  cells resized, 381 buffers).
- Hold repair closed all but 5 of 480 endpoints with 146 buffers in 140
  iterations, then kept adding about one buffer an iteration with the worst
  slack (-9.5 ps at ``u_cfg_regs.group_word[2]/D``) and the total unchanged.
  ``-max_iterations 200`` did not stop it (390 iterations, 418 buffers, then
  stopped by hand); ``-max_buffer_percent 0.3`` did, but the limit ends
  ``repair_timing`` with RSZ-0060, which stopped the stage. The route stage
  now goes on after RSZ-0060.

Each repair also asks for a second global route of about 13 minutes. To
reach a routed top in this session the pass was started without either
repair, so its slew and hold misses are left for the ECO and for sign-off to
report.

Clock-gate enables
------------------

On this pass's clock-tree database (SS only, placement-estimate parasitics,
clock wires on M5) the enable of the spine's root gate misses:

.. code-block:: text

   u_spine_gate.u_icg             ena_slack  -48.3
   g_imem[1].u_imem.u_sram_gate   ena_slack  +14.3
   clone_1_u_spine_gate.u_icg     ena_slack  +19.9
   g_imem[0].u_imem.u_sram_gate   ena_slack  +21.5
   u_co_gate.u_icg                ena_slack  +30.8

The enable register that this asks for must be clocked from the gate's own
branch. Fed from ``hdr_in_valid`` at the centre, it would miss: the pin is on
the west edge, about 250 um away, and arrives 330 ps after the mean. It must
sit near the input bank and drive the gate from there.

What was not run
----------------

The detailed route did not finish, so there is no routed top, no ECO, no GDS
and no sign-off run of the top. The own scripts were not run on this pass.

Placement density of the global-route database, with the M7 straps
(``scripts/layout_picture.tcl`` with ``PICTURE_HEATMAP="Placement Density"``;
tiles and SRAMs dark red, the blocked channels between the tiles green):

.. image:: 012_top_global_route.png
