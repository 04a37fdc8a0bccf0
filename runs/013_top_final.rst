Top: second pass to GDS, and its whole sign-off run
==================================================

The second pass of the top (``runs/012``: flow of commit f430e26, RTL of
commit 04f0769, the tile's clock-tree views) was taken on from its routed
database: extraction, the ECO stage (no repair on this level: it copies the
routed database), and the final stage of commit 8b477ab, which swaps the
drivers of slew misses to SLVT and streams the GDS. Then
``signoff run signoff/alu_top.toml -j 6`` ran on the result, whole, with
the project's own scripts beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result at the slow corner (SS) and the fast corner (FF)
   * - Extraction of the routed top
     - part of the route stage
     - SS setup -360.6 ps (TNS -114.8 ns), SS hold -22.0 ps, FF setup
       -54.6 ps, FF hold -32.1 ps (TNS -6.46 ns)
   * - ECO
     - 222 s
     - no repair on this level; the routed database copied
   * - Final stage
     - 614 s
     - 1,046 drivers of slew misses swapped to SLVT (same footprint);
       extracted again: SS setup -340.7 ps (TNS -99.3 ns), FF hold -32.1 ps;
       1,055 slew misses left; clk mean arrival 742.7 ps, skew 285.1 ps,
       port window 101.7 ps (SS); 2,822,255 instances, of them 2,755,970
       fill, 10,913 taps, 18 macros; utilization 42.3%

The first try of the final stage stopped: OpenSTA's slew report names
``ir_vliw[61]$_DFF_P_``, which the database holds with escaped brackets,
and the stage swapped the load's cell rather than the driver's. Commit
8b477ab mends both.

Sign-off run
------------

The run took 4 hours 20 minutes (15,600 s) with 6 jobs, of which crossings
(82 minutes), placement (49 minutes), DRC (300 windows) and the timing
audits took the most. Excerpt of its report:

.. code-block:: text

   SIGNOFF FAIL alu_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings,
     placement, grid, routing, power, drc, corners, parasitics; open: structure, macros, ir,
     lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  gatesim, equiv, rtl, crossings, placement, grid, routing, power, drc, corners,
         parasitics: each fails only on its own row of signoff/pending ("nothing fails
         under the pending row"); every other item of these checks passed
   PASS  lock, size, design, coverage, bench, mutants, exceptions, constrained, sdc, goals
   OPEN  structure    constant_output: axi_bresp[0], axi_rresp[0];
                      unread_input: axi_araddr[1:0], axi_awaddr[1:0]
   OPEN  lvs          2 shorts: scan_in[26] to scan_out[28] to scan_out_gated_35 to the inside
                      of g_tile[5].u_tile, axi_rdata[26] to the inside of g_tile[3].u_tile
   OPEN  macros       lef/alu_tile: 12 differences from the LEF the layout was made with
                      (the obstructions of the clock-tree views, TILE_VIEWS=views_r2)
   OPEN  ir           drop/VDD: 16.664 % (at most 1.8), 117 mV at place31591 (43.146, 51.03)
                      drop/VSS: 19.221 % (at most 1.8), 135 mV at a clock buffer by the first
                      SRAM of memory 0 (297.27, 124.2)
   OPEN  slack        setup/func/SS: -0.33718 ns, g_tile[0].window[615] to g_tile[7].u_tile/in_cont[743];
                      2289 of 32420 endpoints miss, 104.6 ns in all
                      setup/func/FF: -0.054337 ns, 17 endpoints
                      hold/func/FF: -0.030606 ns, u_cfg_regs.capture_word[33] to staging[1056]/SI;
                      956 of 32416 endpoints miss
                      hold/func/SS: -0.020985 ns, 47 endpoints
                      output_setup/func/SS: -0.043794 ns, mbist_fail
   OPEN  clocks       port_skew/func/SS/clk: 0.10123 ns (at most 0.041665), u_rd_gate.enable at
                      0.844 against the mean 0.7428; 55 of 2320 port registers over;
                      clock slew at TT 116.47 ps (at most 60) at g_tile[1].clk_en/CLK, 36 pins
   OPEN  electrical   slew/func/SS: 958 pins over, worst 0.9111 ns (at most 0.32);
                      capacitance/func/SS: 139 pins over, worst 112.3 fF (at most 92.16)
   OPEN  levels       alu_tile: its report says OPEN (runs/011, IR drop)
   OPEN  record       runs/signoff.csv has no row for alu_top (this run was not --record)
   figures: power_mw=283.14 setup_slack_ns=-0.33718 hold_slack_ns=-0.030606 synth_cells=34414
            cell_area_um2=7743.3 wire_length_um=2.7118e+06 timed_endpoints=1.3404e+05
            exceptions=8 excepted_endpoints=410

The DRC ran on 300 of the die's 1,500 windows, the sign-off command's own
sample. Power and IR drop are estimates: the SRAMs have a typical-only view.
The structure items are now listed under ``[[allow]]`` in
``signoff/alu_top.toml`` with their reasons; the rows of ``signoff/pending``
that the run showed to pass are gone.

The IR drop is the largest gap. The top's standard-cell area has supply
rails on M1 and M2 and straps only on M7, joined at the M7 straps' crossings
every 17.28 um; the tile has M5 straps at 3.6 um. The worst drops lie in the
input bank at the west end of the spine and around the SRAMs. IR maps over
the traffic window (``scripts/ir_map.py``, 1.8% = 12.6 mV at full scale,
magenta beyond):

.. image:: 013_top_ir_vdd.png

.. image:: 013_top_ir_vss.png

The two LVS shorts lie in the strip of 0.451 um (1.06 um with the
clock-tree views) at each tile's edge that the tile's abstract leaves
without obstructions, where the tile has its last row's supply rails: 77
top nets had wires there in this pass.

Project scripts on this database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/vt_share.py``
     - PASS: SLVT 4.0% of the top's 55,354 counted cells (tile 7.9%)
   * - ``scripts/scan_flush.py`` (top, with the tile's final netlist)
     - PASS: all 48 chains shift end to end
   * - ``scripts/reset_xcheck.py`` (top)
     - PASS: no control output unknown after reset
   * - ``scripts/power_ratio.py`` (both final databases and parasitics)
     - PASS: idle 3.057 mW against 227.358 mW at the peak window, ratio
       1.3% (tiles 0.3%, top 2.6%); the SRAMs (1.289 and 33.330 mW) left
       out, as the script counts standard cells only

Layout
------

M7 of the final top (signal wires and straps; ``scripts/layout_picture.tcl``
with ``PICTURE_LAYERS=M7`` at 0.6 um a pixel):

.. image:: 013_top_final.png
