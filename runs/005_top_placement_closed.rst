Top placement meets the placed-timing target
============================================

These two placements follow ``runs/004_top_read_pipeline.rst`` with the same
floorplan, the tile's clock-tree views and ideal clocks, at the slow corner
with scan flops, clock gates, 5% derate and 25 ps uncertainty, before timing
repair.

The BIST compare was the last path of run 004 (-69.1 ps, SRAM read data into
the wrapper's 256-bit compare register). Each wrapper now registers sixteen
partial compares of sixteen bits and ORs them one edge later, and the
controller takes results and the end of the test two edges after the read
(commit 16ffb8d). That path left the list, and the read-back capture, which
the worse paths had hidden, led:

.. code-block:: text

   setup_wns_ps -81.5
   setup_tns_ps -229.1
   max -81.5 u_cfg_regs.capture$_DFF_P_ -> staging[642]$_DFFE_PP_
   max -59.0 u_cfg_regs.capture$_DFF_P_ -> staging[738]$_DFFE_PP_

One capture register at the centre of the spine selected the SRAM data into
all 1,280 staging bits, through four buffers and 190 ps of wire. Each of the
40 staging words now has its own kept copy of the capture register (commit
04f0769), and the placement met the target:

.. code-block:: text

   3_place 805.79 s 1147028 kB
   setup_wns_ps 12.9
   setup_tns_ps 0.0
   hold_wns_ps -6.9

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - 16ffb8d
     - BIST compare reduced over two edges
     - -81.5
     - -229.1
     - 57,016
   * - 04f0769
     - capture register per staging word
     - +12.9
     - 0.0
     - 57,798

The bench passed 14 of 14 items on each commit. The hold figure is before
repair, which the place stage does not run. Paths into and out of the SRAMs
rest on its typical-only view and are estimates. The tile views came from the
tile's clock-tree database, not from its routed one.
