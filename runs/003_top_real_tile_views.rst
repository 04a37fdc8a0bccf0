Top placement with the tile's clock-tree views
==============================================

The first top placement (``runs/002_top_placement.rst``) timed the tiles with
stand-in views. This run placed the same top, with the scripts of commit
2f8fd3e, against Liberty views written from the tile's clock-tree database
(``4_cts``), each corner in its own session. The tile's clock to output at the
slow corner is now 329 to 377 ps on ``out_result``, which includes the tile's
own clock insertion, in place of the -2.2 ns of the placed tile's views.

.. code-block:: text

   3_place 543.56 s 1140336 kB
   setup_wns_ps -297.1
   setup_tns_ps -24688.7
   hold_wns_ps -6.9

The broadcast from the IR registers to the tile pins, which missed by 121 ps
against the stand-in views, now meets. Total negative slack fell from
-138.8 ns to -24.7 ns, and every failing path is one path class: the read of
a register through the AXI request, from ``request_write`` (``axi_clk``) to
``response_rdata`` (``clk``), with one ``clk`` period between the two clocks.

.. code-block:: text

   request_write$_SDFFE_PN0P_/QN     80.6
   place31499/Y (23 loads)          514.4
   place29056/Y -> _36511_/A         732.4   (64 ps of wire)
   _36511_/Y (NOR2x1)                877.7
   response_rdata[1]$_DFFE_PP_/D    1070.4
   data required time                773.3
   slack                            -297.1

The select of one of the 40 staging words runs along the whole spine, because
each staging word lies beside the SRAM pair that it writes. The fix is in the
RTL: the core registers the read address when it takes a read, registers one
word of each macro's eight beside its SRAM pair at the next edge, and answers
at the edge after. Reads are answered two ``clk`` edges later than writes, so
the core reset delay grows from nine to eleven cycles to cover a write and a
read served in turn. ``runs/004_top_read_pipeline.rst`` records the placement
after that change.
