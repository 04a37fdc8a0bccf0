Floorplan and power grid
========================

The sizes below are set by the scripts in ``flow/alu_tile`` and
``flow/alu_top``, which find every object by query. The figures come from the
first placements (``runs/001_tile_placement.rst`` and
``runs/002_top_placement.rst``).

Tile
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Die
     - 98.010 x 48.870 um
     - 2:1, a whole number of sites and rows
   * - Core
     - 95.850 x 46.710 um
     - 50% utilization after the scan swap (2,238 um2 of cells)
   * - Signal pins
     - 1,579 on the south edge, on M3 and M5
     - the edge that faces the spine; vertical layers cross a horizontal edge
   * - Pin order
     - bit slices 0 to 15, then slots, clock, enable and scan, then slices 16 to 31
     - bit b of every container word, action-data word and result lies together,
       so each crossbar bit slice sits above its own pins
   * - Supply pins
     - 9 VDD and 9 VSS M6 straps across the full width
     - the top's M7 straps land on them
   * - M5 straps
     - 0.216 um for each net, at a pitch of 3.6 um
     - 0.12 um at 5.4 um dropped 0.79% at the traffic window (limit 0.6%);
       the drop estimate with these is 0.55% (VDD) and 0.56% (VSS), and a
       denser grid left too few free tracks for the pins
   * - Routing layers
     - M1 to M6
     - the specification's limit for the tile

The root clock gate is placed in the first row right behind the ``clk`` pin,
at the middle of the pin edge. The chains are stitched by location into four
chains of 534 flip-flops, each with its pins at the centre of its quarter of
the edge.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The slowest tile input is a stage 3 register beside an SRAM pair that drives
a tile pin up to 250 um away. Clock to output is about 70 ps, 250 um of
buffered M5 and M6 about 190 ps, and the skew between the top's tree and the
tile's about 40 ps, so with 5% derate about 320 ps are used outside. The
tile's SDC gives 450 ps outside, which leaves 358 ps inside from the pin to the
first register. The results go to the collect registers beside each tile
column, at most about 100 um away (about 150 ps), and are also given 450 ps
outside. The first top placement measured 546 ps for the broadcast, so this
split is still open (see ``runs/002_top_placement.rst``).

The top also keeps every tile input from changing until 50 ps after the
tile's mean clock arrival. Each input is driven by a register of the top,
whose clock to output alone is 29 ps at the fast corner, and the spine's
buffer tree adds more. Where the top's own paths are shorter, its hold repair
adds the delay in the spine. Without this minimum the tile's hold repair put
about 1,450 delay cells on its inputs, which filled the pin edge to 93% and
stalled detailed routing. The top's flat timing checks the minimum.

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Die
     - 500 x 300 um, 10 x 6 bump pitches
     - both counts even, so abutted stages meet bumps of the same net
   * - Tile columns
     - four, at a pitch of 103.68 um, channels of 5.67 um
     - the pitch is eighteen M7 strap pitches (5.76 um), so the M7 straps land
       at the same offsets in every tile
   * - Tile rows
     - tile 2c north (R0, pins south), tile 2c+1 south (MX, pins north)
     - every tile pin faces the spine
   * - Spine
     - y = 51.0 to 248.9 um (198 um)
     - at least 125 um for the wiring, see below
   * - SRAM pairs
     - five, at a pitch of 88.66 um, macros at y = 125.28 um
     - in bit order under the columns that use their bits
   * - Input and output banks
     - fenced at the west and east ends of the spine
     - beside their pins, which took the header out from -72 to +87 ps
   * - Routing layers
     - signals on M2 to M7, M8 and M9 power only
     - the specification's limit for the top
   * - Channels between the tiles of a row
     - hard placement blockages, no cells
     - the first route after the tree overflowed by 53 units at the south
       end of the middle channel, where the south pins' registers and
       buffers had been placed (``runs/008_top_route_first.rst``)
   * - South pins (clocks, resets, AXI, BIST, scan)
     - M7, on every eighth free track, clocks and resets nearest the centre
     - each net can run north on M7 over the south tiles to the spine

Macro k of memory 0 (MY, pins east) and macro k of memory 1 (R0, pins west)
face each other across a 20 um gap that holds the merge and IR registers of
their bits. Soft blockages keep logic out of the narrow channels between the
backs of neighbouring pairs. Stage 3's header and action data have one copy
for each tile column (``g_column[c]`` in the RTL), which placement puts beside
the column's two tiles: a single register for each bit, driving all eight
tiles across the spine, took 933 ps from ``ir_adata[235]`` to tile 7 on the
sixth pass's global route (``runs/020``).

Spine height
~~~~~~~~~~~~

About 2,100 signals run along the spine between columns 2 and 3: the 1,280
bits of header and action data to every tile and the 768 result bits of
columns 0 to 2. Across an SRAM only M6 (0.064 um pitch) is free, and beside it
M4 (0.048 um pitch) as well. With 60% of these tracks usable for the bus, a
spine of height H with a 46.8 um SRAM and 2 um keep-outs needs

.. code-block:: text

   0.6 * (H / 0.064 + (H - 50.8) / 0.048) >= 2100,  so H >= 125 um

Six bump pitches leave 198 um between the tile rows. Four pitches would leave
about 100 um, too little. Global route of the first placement used 29.6% of
the resources with no overflow.

Power grid
----------

The bumps form a 50 um checkerboard. Bump (i, j) is centred at
(25 + 50i, 25 + 50j) um and is VDD where i + j is even. M9 (vertical) and M8
(horizontal) carry power only. Each is a mesh of 2.0 um straps, eight pairs
to a bump pitch (6.25 um), with each VDD strap 1.6 um below or west of a bump
row's or column's centre line and each VSS strap 3.125 um after it. Three
straps of each net pass under every 16 um pad, and each bump feeds its own
net's M9 straps at four points each, 4 um apart. That gives 360 feed points
for each net, written by ``flow/alu_top/ir_feeds.tcl`` from the built grid.

M7 straps run over the tiles and the spine, 0.288 um wide, with a pitch of
5.76 um for each net. Measured from the west edge of every tile (R0 and MX
alike), the VDD straps lie at 0.016 + 5.76k um and the VSS straps at
2.896 + 5.76k um (k = 0 to 17 and 0 to 16). A VDD strap lies on both tile
ends. The tile's own IR run is fed at these offsets on its M6 straps. A macro
grid on M5 and M6 reaches the SRAMs' M4 supply pins, and the M1 and M2 rails
have a via every 1.08 um.
