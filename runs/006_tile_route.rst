Tile routing: hold budget at the inputs and router convergence
==============================================================

The tile's first detailed routes did not converge: 29,073 violations after the
first pass and about 90 after twenty iterations, at 11 to 12 minutes a pass on
8 threads. Global routing had no overflow (M2 at 65.5%, M3 at 63.7%).

Cause
-----

Every input had a hold check against the mean clock arrival with no minimum
delay outside, so the clock tree stage put a delay cell on nearly every input
(1,629 at the tree, 527 more at global route). A count of cell area in bins
of 5 x 2.7 um of the global-route database showed the pin edge full:

.. code-block:: text

   y (um)  utilization by 5 um column              row   delay cells
    8.1    97544554445545643780                     0.54   140
    5.4    99797977777778889990                     0.84   290
    2.7    99999999878999999990                     0.90   725
    0.0    99999999999999999990                     0.93   848

Of the delay cells at the tree, 1,436 drove a D pin straight from a port.

Fix
---

Every tile input is driven by a register of the top, whose clock to output
alone is 29 ps at the fast corner with early derate. The tile's SDC and its
sign-off budgets now let an input change no earlier than 50 ps after the mean
arrival, and the top's hold repair adds delay where its own paths are shorter
(``doc/floorplan.rst``). 25 ps and 40 ps were tried first: the spread of the
leaves at the fast corner and the repair's 10 ps margin still asked for 1,625
and 1,490 delay cells.

.. list-table::
   :header-rows: 1

   * - Input minimum
     - Delay cells at the tree
     - At global route
     - First pass
   * - 0 ps
     - 1,629
     - 527
     - 29,073
   * - 50 ps
     - 791
     - 106
     - 27,338

The first pass fell by only 6%, so the pin edge was not the whole cause. With
50 ps the router then converged: 27,338, 14,607, 14,595, 3,846, 1,672, 1,004,
700, 391, 226, 206, 126, 75, 26, 14, then 14 for three passes and 1 after.

Global-route layer adjustments
------------------------------

A second route of the same clock-tree database (run beside the first, 5
threads) kept half of M2, 30% of M3, 20% of M4 and 10% of M5 and M6 for the
detailed router, in place of 20% of every layer. M2's global demand fell
from 81,207 to 55,539 and moved to M4 to M6, with no overflow, and the
detailed router's passes fell to 19,269 and 11,203 (90% through the second
pass) against 27,338 and 14,607. That run was stopped to free its cores. The
top takes these adjustments; the tile's next run should too.
