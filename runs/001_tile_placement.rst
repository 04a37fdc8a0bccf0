Tile, first placement
=====================

The first full-size tile (``SOURCE_REACH`` 32, 2,136 flip-flops) was taken
through synthesis at the slow corner, scan swap, floorplan and placement with
the flow of commit 2189220, at 8 threads. Slack is measured at the slow corner
with ideal clocks, placement parasitics, 25 ps uncertainty and 5% derate.

With Yosys's default carry mapping the 32-bit add and subtract of each ALU
became a ripple chain, and the T2 to T3 path missed:

.. code-block:: text

   setup_wns_ps -17.4
   setup_tns_ps -38.8
   hold_wns_ps -9.2

The synthesis script was changed to map the carry with a Kogge-Stone prefix
structure and to run ABC's delay mapping at a 450 ps target. The worst path is
now from an ALU's subtract flag in T2, through a 34-load buffer, the prefix
carry, the compare and the result merge into T3:

.. code-block:: text

   g_alu[3].u_alu.subtract_t2$_DFF_P_/QN   66.6
   place2933/Y (BUFx10, 34 loads)          113.0
   ... prefix carry, 17 levels ...          524.7
   setup_wns_ps 69.5   setup_tns_ps 0.0   hold_wns_ps -7.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Default carry map
     - Prefix carry map
   * - Cells after synthesis
     - 13,953
     - 17,346
   * - Cell area after synthesis (um2)
     - 1,967
     - 2,082
   * - Worst setup slack (ps)
     - -17.4
     - +69.5
   * - Placed instances, taps included
     - not recorded
     - 17,737
   * - SLVT share of instances
     -
     - 8.4%

Placement stage times at 8 threads: synthesis 49 s, floorplan 24 s,
placement 176 s, checks 32 s, views 15 to 18 s per corner. Hold is left to the
clock-tree stage. The tile meets the placed target (worst slack no worse than
-42 ps) with 111 ps to spare, which is the margin that the clock tree, routing
and the extracted parasitics will use.

The instance count is 17,737 against the plan's 26,000 at the largest reach
that the requirements allow (32). Reach 24 gives 15,089 cells and reach 16
gives 12,546 at synthesis, so ``SOURCE_REACH`` stays at 32, the nearest to the
plan. The planned size is to be corrected; the design was neither padded nor
cut.
