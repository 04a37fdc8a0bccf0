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
     - started at 22:30 UTC; first pass 35 minutes, 89 minutes in all
     - 27,725, 2,781, 1,878, 98, 32, 31, 31, 2, 2, 2, 2, then 0 violations
       after the twelfth pass; the routed database (``5_route.odb``) was
       written at 23:59 UTC, 89 minutes after the route began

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
clock wires on M5, func mode) the enable of the spine's root gate misses:

.. code-block:: text

   gate                            launch CLK  ENA arrival  gate CLK  setup   slack
   u_spine_gate (169.1, 150.7)        851.7       1005.6      232.0    91.2   -48.3
   g_imem[1] u_sram_gate              820.2       1152.0      438.7    89.0   +14.3
   clone_1_u_spine_gate               851.7       1178.7      470.0    88.0   +19.9
   g_imem[0] u_sram_gate              820.2       1140.4      438.0    92.7   +21.5
   u_co_gate                          851.7       1029.0      341.9    98.8   +30.8
   u_out_gate                         851.8       1186.3      533.7   129.5   +34.5
   u_in_gate (hdr_in_valid)             -         1175.6      477.9    74.7   +35.9

The valid registers (x 204 to 212 um, y 111 um) are clocked at 851.7 ps, at
the latest leaves of the free-running tree behind its 17-buffer delay chain,
and the gate (80 um away) at 232 ps, which leaves 106 ps of the cycle for a
path of 154 ps (clock to output 61, AND4 25, NAND2 44, wire 24).

Candidate fixes, tried as hand-placed changes on a copy of that database
(not legalized, no repair; estimates):

- An enable register E = ~core_reset & (hdr_in_valid | valid[6:1]), one
  cycle ahead, clocked from the spine gate's own early branch, misses on
  hdr_in_valid wherever it sits (-257 ps beside the gate, -189 ps at the
  west bank): that pin reaches the flop about 1,125 ps into the cycle.
- The same register at the west bank with its clock pin moved after the
  tree onto the input gate's clock net (483 to 543 ps), with one buffer on
  its output and one on the valid bits' OR: spine gate +253.5 ps, E's
  worst input (hdr_in_valid) +68.8 ps, hold +122 ps at both corners. This
  is the change for the next pass: RTL for E, and a step in the clock script
  that moves E's clock pin, as it moves the SRAMs' pins.
- Moving the gate two or three buffers deeper gains 12.6 or 33.3 ps but
  drags the mean arrival of its 4,864 sinks: worst setup -167.8 or
  -183.1 ps, hold -16.8 or -39.7 ps.
- Swapping the gate to SLVT gives -10.9 ps and moves its sinks earlier
  (hold -10.3 ps on 31 endpoints).

The enables of the rd, ir, co and out gates are driven by single INVx1 or
BUFx3 cells over long wires, with 205 to 534 ps of slew at ENA.

What was not run
----------------

The top is routed in detail without router violations, but its extraction,
ECO and final stages were still running when the session ended, so there is
no final database, no GDS and no sign-off run of the top, and its timing on
extracted parasitics is not known. The own scripts were not run on this
pass.

Placement density of the global-route database, with the M7 straps
(``scripts/layout_picture.tcl`` with ``PICTURE_HEATMAP="Placement Density"``;
tiles and SRAMs dark red, the blocked channels between the tiles green):

.. image:: 012_top_global_route.png
