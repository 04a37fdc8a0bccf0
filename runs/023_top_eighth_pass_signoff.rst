Top: eighth pass, whole sign-off run
====================================

``signoff run signoff/alu_top.toml -j 7 --record`` on the eighth pass's
final database, GDS and netlist (``runs/022``: RTL 13cd513, flow 7c3eb18,
ECO 8bce812), from a checkout of commit afcb22d. It ran from 19:12 to
21:22 UTC, 2 hours 10 minutes (the third pass's run took 4 hours 31
minutes with 6 jobs). The same database's IR check also ran alone
(``--only ir -j 4``, 18 minutes) to have its figure early.

.. code-block:: text

   SIGNOFF FAIL alu_top (not signed off): 23 passed; failed: routing, levels, record;
     open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   FAIL  routing     6 of 7 items passed: only "nothing fails under the pending row
                     alu_top:routing: remove the row"
   FAIL  levels      alu_tile: no run of its own has judged this GDS
   FAIL  record      only "nothing fails under the pending row alu_top:record: remove
                     the row"; 17 figures written to runs/signoff.csv
   OPEN  ir          drop/VSS: 1.8814 % (at most 1.8), 13.2 mV at gr_leaf_split_35
                     (153.036, 149.58); VDD passes (worst 10.1 mV, 1.44%)
   OPEN  slack       setup/func/SS: -0.022588 ns, match_adata[7] to in_adata[7];
                     37 of 40110 endpoints miss, 0.1567 ns in all
                     hold/func/FF: -0.001903 ns, in_header[935] to rd_header[935]; 2 miss
                     hold/shift/SS: -0.04482 ns, axi_rst_n to u_axi_reset_sync.first_n;
                     4 miss (TT 5, FF 8)
                     hold/mbist/FF: -0.013526 ns, mbist_start to u_mbist_ctrl.start_pin
   OPEN  clocks      port_skew/func/SS/clk: 0.059621 ns (at most 0.041665),
                     spine_enable at 0.6966 against the mean 0.7562; 1 of 2321 port
                     registers over (TT 55.2 ps, FF 49.5 ps)
                     slew/func/TT: 70.675 ps (at most 60), g_tile[1].clk_en/CLK;
                     3 of 12975 pins over
   OPEN  electrical  slew/func/SS: 95 pins over, worst _47752_/A1 0.3764 ns (at most
                     0.32); TT 96, FF 121, the same in every mode
   PASS  lock, size, design, coverage, bench, structure, equiv, rtl, gatesim, mutants,
         grid, lvs, power, crossings, placement, macros, drc (300 of 1500 windows),
         parasitics, corners, exceptions, constrained, sdc, goals
   figures: power_mw=194.09 setup_slack_ns=-0.022588 hold_slack_ns=-0.04482
            cell_area_um2=11852.9 wire_length_um=2.735e+06 synth_cells=42274

Power and IR drop rest on the SRAM's typical-only view and 2.5 mW for each
SRAM, and are estimates, as are the timing figures of paths into and out
of the SRAMs.

What the run shows
------------------

- The routing check finds nothing: the third pass's M3 spacing violation
  is gone, and the pending row can go.
- The rebuilt grid passes VDD and misses VSS by 0.08 points, at one spot:
  two BUFx12 clock buffers, ``gr_leaf_split_35`` and
  ``clkbuf_1_0_0_spine_clk``, stacked in neighbouring rows on the VSS rail
  that those rows share, at the rows' west end beside SRAM
  ``g_imem[0].u_imem.g_macro[1]``. Six cells exceed 12.6 mV, all within
  1.1 um of that spot. The next worst are the SRAMs themselves (11.8 mV).
  The third pass dropped 16.1% and 17.9%.
- Slack agrees with the flow's final figures (setup -22.9 ps, hold
  -1.9 ps). The shift-mode hold misses are the reset pins into their
  synchronizers (``axi_rst_n`` -44.8 ps, ``rst_n`` -16.6 ps) and the
  mbist-mode miss is ``mbist_start``: the flow's own mode does not time
  them, so no stage repaired them.
- Of the 2,321 registers that sign-off counts on port paths, only
  ``spine_enable`` lies outside the window, 59.6 ps early. The flow's own
  count (11,323 registers, the SRAMs' and tiles' pins among the ports)
  had 281 more outside, which sign-off does not count.
- Three register clock pins exceed 60 ps of slew at the typical corner,
  worst ``g_tile[1].clk_en`` at 70.7 ps.
- ``levels`` fails since the tile's GDS was rebuilt on this machine and no
  tile run has judged it yet; ``runs/018`` judged the same layout elsewhere.
- 64 of the 95 slew misses are loads of one select net (``net58002``, 97
  loads, driven by a BUFx6f); the rest are SRAM write-data gates behind
  HB4xp67 delay cells.

The tile's GDS was then judged on this machine:
``signoff run signoff/alu_tile.toml -j 4`` on the tile build of
``runs/022`` gave SIGNOFF PASS (27 checks, 22 minutes), with the figures of
``runs/018`` (setup +6.5 ps, hold +8.0 ps, 14.81 mW), so that the top's
``levels`` check has a run of its own to read.

IR maps of this run (worst drop per 3.3 um bin, blue none, red at 1.8%,
magenta above), drawn by ``scripts/ir_map.py`` from its voltage files:

.. image:: 023_top_ir_vdd.png

.. image:: 023_top_ir_vss.png
