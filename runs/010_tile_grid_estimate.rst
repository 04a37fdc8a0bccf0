Tile grid: drop estimates for denser M5 straps
==============================================

The tile's sign-off run at the bench's traffic window dropped 0.794% (VDD)
and 0.799% (VSS) against 0.6% (``runs/009_tile_signoff.rst``). To choose a
new grid before routing again, the sign-off command's own IR script of that
run (``ir/NET.tcl`` in the ``--only power,ir`` run's output folder: the instance powers of the
traffic window, the layer resistances and the 54 feed points of each net on
the M6 straps) was run on copies of the tile's clock-tree database whose grid
was taken out (``pdngen -ripup``) and built again with other M5 straps. The
clock-tree database holds no signal wires, so every via of the new straps is
built; the hold and fill cells of the routed tile are missing, so the figures
are estimates for comparison. Commit 52b8257 (flow), 1 thread per run.

.. list-table::
   :header-rows: 1

   * - M5 straps (width, pitch, offset)
     - VDD drop
     - VSS drop
     - South-edge pins
   * - 0.12 um, 5.4 um, 2.7 um (the routed tile's grid)
     - 0.86%
     - 0.77%
     - placed
   * - 0.12 um, 2.7 um, 2.7 um
     - 0.60%
     - 0.61%
     -
   * - 0.12 um, 3.6 um, 2.7 um
     - 0.72%
     - 0.69%
     -
   * - 0.216 um, 5.4 um, 2.7 um
     - 0.68%
     - 0.61%
     -
   * - 0.408 um, 5.4 um, 2.7 um
     - 0.56%
     - 0.50%
     - no free track left for in_cont[1023]
   * - 0.216 um, 3.6 um, 2.7 um
     - 0.55%
     - 0.56%
     - all 1,579 placed; taken
   * - 0.216 um, 2.7 um, 2.7 um
     - 0.49%
     - 0.52%
     - no free track left for out_result[31]

With the straps at a 2.7 um pitch and an offset of 1.35 um, or at 1.8 um,
the VSS drop rose to 0.9 to 1.0% at one cell of the bottom row
(x = 79.5 um), so those offsets were left out. The same script on the routed
database itself, with the grid built again over the routed wires, gave
0.79% and 0.80% for the old grid, but new straps lost vias where signal
wires lay, so those figures are not used.

The pin placement of each candidate was tried by running the tile's
floorplan stage alone in a scratch folder. The rows marked with an error
stopped there.

The worst drop with the old grid lies in the rows beside the pin edge, where
the port registers, their buffers and the hold delay cells are densest. The
map below is the VDD drop of the routed tile at the traffic window, drawn by
``scripts/ir_map.py`` from the sign-off run's voltage file (worst cell of
each 0.64 um bin; blue no drop, red at the 0.6% limit, magenta above it;
the pin edge is at the bottom).

.. image:: 010_tile_ir_vdd_before.png
