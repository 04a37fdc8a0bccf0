Top placement after the spine-length RTL fixes
==============================================

Each of these placements used the same floorplan and the tile's clock-tree
views (``runs/003_top_real_tile_views.rst``), at the slow corner with ideal
clocks and before timing repair. Each RTL change came from the worst path of
the run before it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - 2f8fd3e
     - none (tile views from its clock tree)
     - -297.1
     - -24.7
     - AXI request to the read data, a 40-way select along the spine
   * - d89d430
     - read select registered twice; core reset delay 11
     - -185.1
     - -1.4
     - BIST background bit to 2,560 compare inputs and back to the centre
   * - 26c554f
     - compare registered beside each macro
     - -77.1
     - -7.2
     - AXI request to the staging write enables along the spine

The read-select change removed every read path from the list. The BIST
change removed the compare paths; the larger TNS of that run comes from the
staging writes, which the two runs before had hidden behind worse paths, and
which now lead:

.. code-block:: text

   max -77.1 request_write$_SDFFE_PN0P_ -> staging[1269]$_DFFE_PP_
   max -74.5 request_write$_SDFFE_PN0P_ -> staging[1279]$_DFFE_PP_

A staging write now takes its word and data into registers at the centre of
the spine and reaches the word one edge later, so the decode no longer shares
the cycle with the wire. The placement after that change is in the next row
of ``runs/runs.csv``.

Placed instance counts for the three runs were 56,668, 57,988 and 58,291,
with 13,085 taps in each. The SRAM figures rest on its typical-only view and
are estimates.

After the staging-write change (commit a586be7) the placement gave:

.. code-block:: text

   3_place 485.04 s 1056608 kB
   setup_wns_ps -70.9
   setup_tns_ps -322.2
   hold_wns_ps -6.9
   max -70.9 bist_expect$_DFF_P_ -> g_imem[1].u_imem.g_macro[1].u_sram.bist_error$_DFF_P_

Every staging-write path meets. What is left is the BIST background bit: one
register at the spine's centre drives the 2,560 compare inputs of the ten
macros, and six of the ten wrappers' compare registers miss by up to 70.9 ps.
The next change gives each wrapper its own copy of the background register,
loaded from the controller's element count, so the fan-out stays beside each
macro. It was not made in this run.

With a background register in each wrapper (commit of this record's last
row) the BIST fan-out paths meet, and one endpoint is left:

.. code-block:: text

   3_place 589.26 s 1141032 kB
   setup_wns_ps -69.1
   setup_tns_ps -69.1
   max -69.1 g_imem[1].u_imem.g_macro[0].u_sram.u_macro -> g_imem[1].u_imem.g_macro[0].u_sram.bist_error$_DFF_P_

That is the SRAM's read data of one macro through the 256-bit compare into
its own error register, with the SRAM's typical-only delay and 10% derate, so
the figure is an estimate. It is a placement of one register, not a
structure, and is left to timing repair after the clock tree.
