Top clock trees
===============

The top's trees were built from its placement (commit 04f0769 and later,
tile views from the tile's clock-tree database) at the slow corner, with the
clock wires estimated on M5. Each trial below ran the clock script and the
reports without timing repair, so the figures are before repair.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - clk mean / skew at SS (ps)
     - Notes
   * - SRAM clock pins taken off, tree built, each SRAM hung on the nearest
       register leaf
     - 732.7 / 387.8
     - The nearest leaf drivers lay 60 to 126 um from the SRAM pins. axi_clk's
       registers were at 136.5 ps, so paths between the two related clocks
       saw about 580 ps of skew (setup -533.6 ps, hold -627.9 ps).
   * - Same with ``-balance_levels``
     - 707.5 / 344.2
     - SRAM pins at 793 to 950 ps.
   * - SRAMs taken as register sinks during the build, ``-balance_levels``,
       default clustering
     - 696.8 / 293.9
     - SRAM pins at 752 to 875 ps; groups of registers between 669 and 808 ps.
   * - Same, with axi_clk delayed by a chain of 23 BUFx4 behind its pin
     - 696.8 / 293.9
     - axi_clk mean 691.9 ps. Worst setup -566.8 ps: the reset pins' bound
       counted the reference pin's clock arrival.
   * - Same, each SRAM moved one level up its branch
     - 697.0 / 286.3
     - Fast-corner hold TNS -212.6 ns against -258.5 ns.

The flow keeps the last trial. The tree builder delays the ungated registers
by a chain of 17 BUFx12 to the insertion delay of the tiles and of the gated
branches, so every register of clk sits at about 700 ps.

Clock-gate enables
------------------

The gates at the roots are clocked far ahead of the registers that compute
their enables. Before repair, at the slow corner:

.. code-block:: text

   u_spine_gate.u_icg            ena_slack   -512.1 clk_arrival    265.0
   clone_1_u_spine_gate.u_icg    ena_slack   -455.2 clk_arrival    529.7
   g_imem[1].u_imem.u_sram_gate  ena_slack   -190.5 clk_arrival    467.3
   u_rd_gate.u_icg               ena_slack   -117.6 clk_arrival    516.9
   u_out_gate.u_icg              ena_slack    -74.2 clk_arrival    574.7
   u_cfg_regs.u_stage_gate       ena_slack     17.9 clk_arrival    479.7
   u_in_gate.u_icg               ena_slack     33.8 clk_arrival    542.1
   u_co_gate.u_icg               ena_slack     54.2 clk_arrival    385.8
   u_ir_gate.u_icg               ena_slack    101.5 clk_arrival    394.4

The spine gate's enable comes from ``valid[7:1]`` at about 800 ps and must
reach a gate clocked at 265 ps. The fix that the figures ask for is an
enable register beside each root gate, computed one stage earlier from the
previous valid bits and clocked from the gate's own branch. It is not made
yet.

The clock-tree stage
--------------------

.. code-block:: text

   4_cts 1187.82 s 1958112 kB
   clock: 23 buffers ahead of the axi_clk tree, mean arrival 691.3 ps against clk's 697.8 ps at SS
   before repair  SS setup_wns_ps -512.3 setup_tns_ps -11019.0 hold_wns_ps -152.5 hold_tns_ps -159108.4
                  FF setup_wns_ps 155.2 setup_tns_ps 0.0 hold_wns_ps -123.7 hold_tns_ps -277324.3
   cts: clk SS registers 9042 mean_ps 711.7 min_ps 530.8 max_ps 845.4 skew_ps 314.6 port_window_ps 114.2
   cts: SS setup_wns_ps -147.3 setup_tns_ps -4436.2 hold_wns_ps 5.5 hold_tns_ps 0.0
        FF setup_wns_ps 112.5 setup_tns_ps 0.0 hold_wns_ps -40.7 hold_tns_ps -168.8

The port registers spread 114 ps around the mean arrival, against a window
of 41.7 ps. Paths into and out of the SRAMs rest on its typical-only view and
are estimates.
