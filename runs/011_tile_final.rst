Tile: new grid, route, ECO and whole sign-off run
=================================================

The tile was built again from synthesis with the flow of commit dc4602d
(6 threads): M5 straps of 0.216 um at a 3.6 um pitch
(``runs/010_tile_grid_estimate.rst``), per-layer global-route adjustments,
slew repair with 10% margin at global route, no scan-enable exception in the
flow's own mode, the ECO stage that routes the whole block again, and the
Vt swap of slew drivers in the final stage.

``signoff run signoff/alu_tile.toml -j 5 --record`` on the result:

.. code-block:: text

   SIGNOFF OPEN alu_tile (not signed off): 25 passed; open: ir
   PASS  slack        45 of 45 items passed
         setup/func/SS: 0.006488 ns, g_alu[2].u_alu.slot[32] to g_alu[2].u_alu.operand_a_t2[19]/D
         hold/func/SS: 0.019365 ns, in_cont[732] to cont_t1[732]/D
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
         port_skew/func/SS/clk: 0.017495 ns (at most 0.041665), mean 0.1827
   PASS  routing      6 of 6 items passed (0 violations, 0 shorts, 0 opens)
   PASS  drc          3 of 3 items passed (258 rules)
   PASS  lvs, equiv, gatesim, rtl, crossings, coverage, mutants (96.7%), bench, power, placement,
         grid, size, structure, design, parasitics, corners, sdc, constrained, exceptions
   OPEN  ir           drop/VDD: 0.66914 % (at most 0.6), 4.68 mV at place2627 (96.633, 2.97)
                      drop/VSS: 0.62857 % (at most 0.6), 4.4 mV at place2672 (96.579, 3.24)
   figures: power_mw=14.811 setup_slack_ns=0.006488 hold_slack_ns=0.008032 cell_area_um2=2424.7
            wire_length_um=2.1287e+05 timed_endpoints=13207

The power and IR figures are over the bench's traffic window (7490.2 to
8749.5 ns of the workload run). The tile holds no SRAM, so none of its
figures rests on the typical-only SRAM view.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan, placement, clock tree
     - 19,145 cells after placement; clock skew 29 to 32 ps at SS
   * - Global route (after slew, setup and hold repair)
     - no overflow, 62.1% usage; SS setup +14.7 ps, hold +19.1 ps (FF hold +5.1 ps)
   * - Detailed route
     - 20,268 violations after the first pass (27,338 in ``runs/006``), 0 after
       nine passes; 51 minutes
   * - Extracted, before the ECO
     - SS setup -53.3 ps (TNS -180.8 ps), FF hold +1.9 ps
   * - ECO (setup and hold repair, whole block routed again)
     - 63 cells changed; the router's passes 20,379, 8,565, 8,487, 713, 151,
       31, 2, 2, 0; 50 minutes; SS setup +6.5 ps, FF hold +8.0 ps
   * - Final stage
     - two output inverters (INVx1, RVT) swapped to SLVT for slew; 19,704
       cells without fill, 54.6% utilization, SLVT 7.7%

Global route estimated the worst setup path 68 ps better than the extracted
route gave, so setup repair at global route needs more margin on this block
than its 10 ps.

A first ECO with slew repair came out at -114.7 ps setup: a slew buffer that
repair_design had sized on wire-load estimates drove ten loads through a
400 ps slew. Slew repair was taken out of the ECO stage (commit 7d4b17a) and
the ECO was run again, with the result above.

IR drop
-------

The drop fell from 0.79% and 0.80% (``runs/009``) to 0.669% and 0.629%. It
now exceeds 0.6% only in the south-east corner: the last M5 strap lies at
x = 93.78 um, 3.2 um short of the core's east edge, and the last feed point,
where a top M7 strap crosses the M6 straps, at x = 87.7 um. Either an M5
strap near each core edge (which moves the pins, so the top must be placed
again) or a top M7 strap near each tile's east end would reach it. Maps of
the worst drop per 0.64 um bin (blue none, red at 0.6%, magenta above, pin
edge at the bottom), drawn by ``scripts/ir_map.py`` from this run's voltage
files:

.. image:: 011_tile_ir_vdd.png

.. image:: 011_tile_ir_vss.png

Layout (M5 and M6):

.. image:: 011_tile_final.png

Known weaknesses
----------------

- The mutant that holds the root clock gate's test enable at 1 survives: the
  benches never change the tile's inputs while ``clk_en`` is low.
- The abstract LEF of the final tile blocks M1 to M6 up to y = 48.419 um;
  the one that the top was placed and routed with, written from the tile's
  clock-tree database, stops at 47.807 um. Neither covers the last 0.45 um
  of the tile's 48.87 um height.
