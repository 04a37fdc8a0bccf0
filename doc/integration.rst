Integration notes
=================

These notes are for the team that places Aabenraa-ALU in a pipeline of twelve
match-action stages. The block is delivered as one hardened macro,
``alu_top``, with its LEF, Liberty for each corner, netlist, SPEF, SDC and GDS.
Build them with ``make handoff``.

Placement in the stage row
--------------------------

The previous stage abuts on the west edge and the next one on the east edge.
The header and match pins sit on the west edge beside the spine, the header
out pins on the east edge at the same heights, so abutted stages connect by
straight wires.

The block's width and height are whole even numbers of 50 um bump pitches. You
must place its origin on a bump that is VDD in the package's checkerboard,
that is, on a bump (i, j) of the chip array with i + j even. Every bump of the
block then meets the net that its M8 and M9 straps carry, in every stage of the
row, because each abutted neighbour starts an even number of pitches further
on. An origin on a VSS bump reverses VDD and VSS in every bump of the block.

Clocks and resets
-----------------

``clk`` (1.2 GHz) and ``axi_clk`` (600 MHz) enter at the centre of the south
edge. ``axi_clk`` must be ``clk`` divided by two, with its rising edges on
rising edges of ``clk``, because paths between the two domains are timed as
synchronous. Drive both from the same divider at the chip's clock root, and
balance the two branches to the block's pins so that either clock arrives at
most 30 ps ahead of the other. The block's timing between the two domains
allows for that offset in both directions and in every mode.

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins and may be asserted
and released independently. Keep ``axi_clk`` running while ``rst_n`` is
asserted, and ``clk`` running while either reset is asserted, because both
resets act synchronously after their synchronizers.

In the scan modes ``scan_mode`` bypasses the synchronizers, so the reset pins
drive the reset logic directly and are timed against their own clocks. Each
must change no earlier than the mean clock arrival and, in ``capture``, no
later than 60 ps after it (830 ps in ``shift``), as a register on the chip's
tree of the same clock would drive it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``hdr_in_*``
     - west
     - ``clk``
     - input arrives 330 ps after the mean clock arrival
   * - ``match_*``
     - west
     - ``clk``
     - input arrives 415 ps after the mean clock arrival
   * - ``hdr_out_*``
     - east
     - ``clk``
     - 375 ps needed outside
   * - ``axi_*``
     - south
     - ``axi_clk``
     - 830 ps each way
   * - ``mbist_*``
     - south
     - ``axi_clk``
     - 830 ps each way, in ``mbist`` mode
   * - ``scan_*``
     - south
     - shift clock
     - 830 ps each way, in ``shift`` mode

Every budget counts from the mean clock arrival at the block's port
registers. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with
4 fF in the block's own sign-off.

Test
----

The block has 48 scan chains (see the specification's Scan section) and one
memory BIST controller for its ten SRAMs. Hold ``scan_mode`` high in both scan
modes and ``mbist_mode`` high only for memory test. After memory BIST, every
memory word is zero and both table enables are clear, so software must reload
the instruction memories.

Power
-----

The static IR-drop limit of 3% at 1.25 times the peak workload is shared as
1.8% for the top level and 0.6% for each tile, measured at the peak workload.
The package's bump array must keep a 50 um pitch over the whole block.
