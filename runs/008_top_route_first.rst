Top routing, first attempt
==========================

The route stage was started on the top's clock-tree database of
``runs/007_top_clock_tree.rst`` (commit 11b0503, tile views from the tile's
clock-tree database) with 6 threads, and stopped before detailed routing to
free the machine for the tile's ECO. No routed top exists yet.

Global route
------------

With 20% of every layer kept for the detailed router, the first global route
did not converge within 11 extra passes. A separate global route with half of
M2, 30% of M3 and less of each higher layer kept, and five extra passes, left
100 units of overflow:

.. code-block:: text

   M2  1747533   932356  53.35%   2 / 1 /  5
   M3  3016957  1047796  34.73%   0 / 5 / 45
   M5  2951932   781784  26.48%   0 / 2 / 44
   M7  2519716   214952   8.53%   0 / 1 /  5
   Total         4763271  30.66%   3 / 9 / 100

The overflow lies at the centre of the south edge (x 245 to 252 um, y 3 to
5 um), where the AXI, BIST and scan pins meet the channel between the two
middle tiles of the south row. The flow's route settings for the top now
allow the overflow with ten extra passes, which left 53 units (M2 1, M3 27,
M5 15, M7 10). Spreading the south pins over more tracks, or over the other
channels, is the fix at the floorplan.

Repair at global route
----------------------

Setup repair on global-route parasitics ran for over 20 minutes on 2,483
endpoints into the far tiles and stood at -392 ps when it was stopped, so the
top's route settings now leave it out. Slew repair then took about 15 minutes
(934 slew and 2 capacitance misses), and hold repair started at:

.. code-block:: text

   [INFO RSZ-0046] Found 793 endpoints with hold violations.
   0 | 0 | 0 | 0 | +0.0% | -57.601 | -5003.357 | g_tile[6].u_tile/in_instr[21]

These are the tile inputs, which the top must hold for 50 ps after the
tile's mean arrival (``doc/floorplan.rst``). The stage was stopped there.

What was not run
----------------

Detailed routing, the ECO, the GDS and the whole sign-off run of the top.
