First whole sign-off run of the tile
====================================

``signoff run signoff/alu_tile.toml -j 4`` ran on the tile's final database,
GDS, netlist and parasitics, built from the route of ``runs/006_tile_route.rst``
without the timing ECO (commit 11b0503 for the flow, 9a0e016 for the
constraints). The tile's IR run was fed at the 54 points of each net where
the top's M7 straps cross its M6 straps, and the power came from the bench's
peak workload.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   PASS  mutants      1 of 1 items passed
   FAIL  electrical   slew/func/SS: 28 pins over; worst _28028_/A3 0.3327 ns (at most 0.32)
   OPEN  slack        output_setup/func/SS: -0.017538 ns, out_result[23]; 1 of 128 endpoints
                      setup/func/SS: -0.011903 ns, 6 of 4273 endpoints
                      hold/func/FF: -0.012554 ns, cont_t1[408] to cont_t1[247]/SI; 13 of 4273 endpoints
   OPEN  record       runs/signoff.csv has no row for alu_tile

gatesim, equiv, rtl, routing, power, ir, drc, lvs and clocks met every item;
each failed only because its row was still in ``signoff/pending``, and the
rows were removed. Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, utilization
     - 18,985, 54.7%
   * - Power at the peak workload
     - 2.19 mW (clock 0.22 mW, leakage 0.04 mW)
   * - Static IR drop
     - 0.119% (0.83 mV), limit 0.6%
   * - DRC, router violations
     - 0, 0
   * - Clock insertion, skew, port skew at SS
     - 193.4 ps, 32.2 ps, 17.7 ps
   * - Coverage, mutants
     - 100% of lines and branches, 96.7% of mutants caught

Power window
------------

That run took power over the whole workload run, 8.77 us, of which the
traffic fills only 1.26 us, so 2.19 mW and 0.119% averaged in the set-up.
Both configurations now take the window that the bench prints
(``from_ns = "traffic_start_ns"``, ``to_ns = "traffic_end_ns"``), and
``signoff run signoff/alu_tile.toml --only power,ir`` on the same database
gave:

.. code-block:: text

   PASS  power        3 of 3 items passed, 340 s
         note: activity is counted from 7490.15 to 8749.49 ns of the run's 8766.17
   FAIL  ir           drop/VDD: 0.79429 % (at most 0.6), 5.56 mV at clkbuf_leaf_49_g_alu[0].u_alu.clk (93.798, 5.67)
                      drop/VSS: 0.79929 % (at most 0.6), 5.59 mV at _24622_ (17.577, 6.48)
   figures: power_mw=14.526

The worst drop lies beside the pin edge, where the port registers and their
buffers are densest. The tile's grid needs more straps or feed points there.

ECO
---

The remaining slack and slew misses are the ECO stage's work
(``flow/common/eco.tcl``): slew repair, setup repair, hold repair with every
unchanged cell locked, then a detailed route of the changed nets. A trial of
the ECO without slew repair changed 105 cells (100 hold buffers, 5 resized)
and reached 13 router violations before it was stopped. The flow's ECO with
slew repair changed 109 cells (4 slew buffers, 5 resized, 100 hold buffers),
and its setup repair ended at +15.4 ps with the 10 ps margin on the
extracted parasitics. Its detailed route started from more violations than
the trial's and had not converged when the runs were stopped:

.. code-block:: text

   8192 3314 3016 1973 1171 930 693 571 476 434 318

so the tile has no post-ECO database or sign-off run yet.
