Aabenraa-ALU specification
==========================

Aabenraa-ALU is the action stage of one match-action pipeline stage. It
accepts one header vector of 32 containers of 32 bits in every cycle of a
1.2 GHz clock, runs one 40-bit instruction on each container in 32 ALUs, and
sends the modified vector on eight cycles later. The instructions come from two
instruction memories, one for each table that can hit in the stage, addressed
by the match unit. Software loads the memories and controls the block through
a 32-bit AXI4-Lite slave on a 600 MHz clock.

The block is built in two levels. ``alu_tile`` holds four ALUs and their
source crossbar, and is hardened once and placed eight times. ``alu_top``
holds the eight tiles, the ten SRAM macros of the two memories, the spine that
broadcasts the header to the tiles and collects the results, the AXI slave and
the memory BIST controller.

The shared constants (field positions, opcodes, select codes, register
addresses) are in ``rtl/alu_pkg.sv``. The cycle-by-cycle behaviour of every
port and register is in :doc:`interface`.

Normal operation
----------------

You present a header on ``hdr_in_data`` with ``hdr_in_valid`` high, together
with the match results of the same header: a hit bit and a 6-bit address for
each table, and 256 bits of action data. There is no backpressure. The header
leaves on ``hdr_out_data`` with ``hdr_out_valid`` high exactly eight cycles
later. A header that is on the inputs in cycle n is on the outputs in cycle
n+8, whatever the traffic before and after it.

While ``hdr_out_valid`` is low, ``hdr_out_data`` keeps the value of the last
header that left, because the output bank is clock-gated; before the first
header after power-up it is undefined.

For each ALU i (0 to 31) the block picks one 40-bit slot from the two
instruction words that the header hits, runs it, and writes the result into
container i. A table that does not hit, or whose enable bit is clear, gives no
slot. Container i is passed unchanged when no slot applies.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Registers at the end of the stage
     - Work in the stage
   * - 1 IN
     - top, west end
     - header, action data, match addresses, valid, qualified hits
     - port to register
   * - 2 RD
     - top
     - SRAM address (inside the macros), header and action data
     - match address to ten macros
   * - 3 IR
     - top, beside the SRAM pairs; header and action data beside each tile column
     - merged VLIW word; header and action data, one copy for each tile column
     - SRAM read, priority merge
   * - 4 T1
     - tile
     - containers in reach, action data, four slots
     - spine to tile pins
   * - 5 T2
     - tile
     - operands A and B, destination, decoded control
     - source crossbar, slot decode
   * - 6 T3
     - tile
     - four results (tile outputs)
     - ALU
   * - 7 CO
     - top, beside each tile column
     - collected results
     - tile pins to spine
   * - 8 OUT
     - top, east end
     - header out, valid
     - spine to east edge

The latency is eight cycles, one under the nine allowed. The spare cycle was
kept for a register in the match-address path, and it is not used: at the
first placement of the top, the match address reaches the farthest macro of
memory 0 at 634.5 ps with 123.8 ps to spare before any timing repair
(``runs/002_top_placement.rst``).

Instruction word
----------------

A VLIW word is 1,280 bits. Slot i (bits 40i+39 to 40i) belongs to ALU i, which
writes container i. Tile t runs ALUs 4t to 4t+3, so it takes bits 160t to
160t+159. Macro k of each memory holds bits 256k to 256k+255.

.. list-table:: Slot fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:36
     - ``op``
     - operation
   * - 35:30
     - ``src_a``
     - source select of operand A
   * - 29:24
     - ``src_b``
     - source select of operand B
   * - 23:0
     - ``field``
     - immediate, or the rotate and mask bounds of a deposit

The all-zero slot is a no-op, because opcode 0 is the no-op whatever the other
bits hold.

Source selects
~~~~~~~~~~~~~~

Each operand is chosen by a 6-bit select code. ``SOURCE_REACH`` (R) is the
number of containers within reach of a tile. It is set to 32 from the first
synthesis (see :doc:`sizing` for the count that set it), so every container is
within reach.

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0 to R-1
     - container (4t + code) mod 32, where t is the tile that runs the ALU
   * - R to 31
     - zero (only when R is below 32)
   * - 32 to 39
     - action-data word code-32 (``match_adata`` bits 32(code-32)+31 to 32(code-32))
   * - 40
     - the immediate, ``field`` zero-extended to 32 bits
   * - 41 to 63
     - zero

Select codes are relative to the tile's first container, because the eight
tiles are one hardened block with no index pin. The top wires tile t's window
so that its input word k is container (4t + k) mod 32. A compiler that wants
container c for ALU i uses code (c - 4 floor(i/4)) mod 32. Note that code
i mod 4 names the ALU's own destination container.

Operations
~~~~~~~~~~

A and B are the selected operands, D is the old value of the destination
container, and all arithmetic is modulo 2^32.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - ``NOP``
     - D
   * - 1
     - ``MOVE``
     - A
   * - 2
     - ``ADD``
     - A + B
   * - 3
     - ``SUB``
     - A - B
   * - 4
     - ``AND``
     - A & B
   * - 5
     - ``OR``
     - A | B
   * - 6
     - ``XOR``
     - A ^ B
   * - 7
     - ``ANDN``
     - A & ~B
   * - 8
     - ``DEPOSIT``
     - (rotl(A, rot) & M) | (D & ~M)
   * - 9
     - ``CMPEQ``
     - 1 if A = B, else 0
   * - 10
     - ``CMPNE``
     - 1 if A differs from B, else 0
   * - 11
     - ``CMPLTU``
     - 1 if A < B as unsigned numbers, else 0
   * - 12
     - ``CMPLTS``
     - 1 if A < B as two's-complement numbers, else 0
   * - 13 to 15
     - reserved
     - D

For ``DEPOSIT``, ``rot`` is ``field[4:0]``, the low bound ``lo`` is
``field[9:5]`` and the high bound ``hi`` is ``field[14:10]``. rotl rotates
left, so bit j of A moves to bit (j + rot) mod 32. Mask bit j of M is 1 when
lo <= j <= hi, and M is zero when lo > hi, in which case the result is D.
Bits 23:15 of the field are ignored by ``DEPOSIT``. B is not used by
``NOP``, ``MOVE`` and ``DEPOSIT``.

Priority merge
~~~~~~~~~~~~~~

A table hit counts only when the header is valid, the table's enable bit is
set and the block is not in ``mbist`` mode. This qualification is made once,
in stage 1, and carried to the merge. For each ALU the merge takes:

1. the slot of table 0, when table 0 hits and that slot's opcode is not 0,
2. else the slot of table 1, when table 1 hits,
3. else the no-op.

A reserved opcode in table 0 wins the merge and then passes D. A slot of table
1 with opcode 0 gives the no-op.

Instruction memories
--------------------

Each memory is five ``fakeram7_64x256`` macros (64 words, single port, one
cycle read) behind the ``imem`` wrapper. A memory is read only in the cycle
after a valid header hits its table, at the address that the match unit gave.
The memories are not initialized, so hits are ignored until software sets the
table's enable bit.

Software writes a new word through the 1,280-bit staging register, clocked by
``clk``, and a commit command. A commit writes all five macros of one memory
at one address at one clock edge, so a header sees either the whole old word
or the whole new one. A read-back command reads one word of one memory into
the staging register, where software reads it.

Commands and the free cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header pipeline has priority over commands. A command is posted: the AXI
write that starts it completes at once, and the command stays pending until
its memory is free. A memory is free at a clock edge when the header in stage
1 does not read it, that is, when stage 1 holds no valid header or that
header's qualified hit for this table is 0. The pending command executes at
the first such edge. The block cannot make a free cycle, so under traffic that
hits the table at every edge a command waits. It stays pending until it
executes or software aborts it.

A read-back executes at a free edge as a read of all five macros; the macro
outputs are captured into the staging register at the next edge, and the
command stops pending there.

Only one command can be pending. While one is, a write to the staging
register and any command but an abort are refused with SLVERR and change
nothing. An abort always completes with OKAY: it cancels a pending command that
has not yet executed, and does nothing otherwise.

Entering ``mbist`` mode cancels a pending command. Commits, read-backs and
writes to ``CTRL`` are refused with SLVERR while the block is in ``mbist``
mode.

AXI4-Lite slave
---------------

The slave is 32 bits wide with 12 address bits (``axi_awaddr[11:0]``,
``axi_araddr[11:0]``); address bits 1:0 are ignored. It holds at most one
write and one read at a time. A write needs both its address and its data;
each channel is accepted when its holding register is empty. When a write and
a read are both held, they are served in turn, starting with the write after
reset. Every response is OKAY or SLVERR.

A write whose ``axi_wstrb`` is not 4'b1111 is refused with SLVERR and changes
nothing. A write to a read-only or unmapped address, and a read of an
unmapped address, is refused with SLVERR; a refused read returns zero data.

``axi_rdata``, ``axi_rresp`` and ``axi_bresp`` are zero whenever their
channel's valid is low.

Every AXI input is captured by ``axi_clk`` registers beside the south edge,
and every AXI output is driven straight from an ``axi_clk`` register. A held
request is passed to the core domain by a four-phase handshake: the request
stays high until the core acknowledges it, and the acknowledge stays high
until the request falls. The core acknowledges a write at the edge that takes
it and a read two edges later, because the 40 staging words lie along the
whole spine and their select is registered twice. ``clk`` and ``axi_clk`` are synchronous (``axi_clk``
is ``clk`` divided by two, with rising edges on every second ``clk`` rising
edge), so these are ordinary timed paths.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000 to 0x09C
     - ``STAGE0`` to ``STAGE39``
     - read and write
     - ``STAGEi`` holds staging bits 32i+31 to 32i
   * - 0x100
     - ``CMD``
     - read and write
     - a write starts a command; a read returns the last accepted command
   * - 0x104
     - ``STATUS``
     - read only
     - pending command and BIST state
   * - 0x108
     - ``CTRL``
     - read and write
     - table enable bits
   * - 0x10C
     - ``ID``
     - read only
     - 0x414C01RR, where RR is ``SOURCE_REACH`` as a binary byte (0x414C0120
       at 32)

.. list-table:: ``CMD``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``addr``
     - word address in the memory
   * - 8
     - ``table``
     - 0 or 1
   * - 13:12
     - ``op``
     - 1 commit, 2 read-back, 3 abort; 0 is refused with SLVERR

An abort does not change the value that ``CMD`` reads back.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``pending``
     - a command is pending
   * - 1
     - ``pending_readback``
     - the pending command is a read-back
   * - 2
     - ``pending_table``
     - the pending command's table
   * - 8
     - ``mbist_mode``
     - the block is in ``mbist`` mode
   * - 9
     - ``mbist_busy``
     - the March test is running
   * - 10
     - ``mbist_done``
     - the last March test finished
   * - 11
     - ``mbist_fail``
     - the last March test found a fault
   * - 25:16
     - ``mbist_fail_macro``
     - one bit per macro: bit 16 + 5m + k is macro k of memory m

.. list-table:: ``CTRL``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``enable0``
     - 0
     - hits of table 0 are used
   * - 1
     - ``enable1``
     - 0
     - hits of table 1 are used

Both enable bits are cleared when the block enters ``mbist`` mode and read as
zero until it leaves it, so a header never runs the March background.

Bits that a register's table does not list are ignored on write and read as
zero.

Memory BIST
-----------

With ``mbist_mode`` high, a rising edge of ``mbist_start`` starts one March C-
test on all ten macros in parallel at the ``clk`` rate. The controller owns
the macros' ports through the ``imem`` wrappers for the whole of ``mbist``
mode. The elements run over the 64 addresses with solid backgrounds of all
zeros and all ones:

1. up or down: write 0
2. up: read 0, write 1
3. up: read 1, write 0
4. down: read 0, write 1
5. down: read 1, write 0
6. up or down: read 0

Each read is compared bit by bit in the cycle after it, in sixteen groups of
sixteen bits beside its macro, and the groups are combined one edge later. One
test takes about 640 cycles. At the end ``mbist_done`` rises, and ``mbist_fail`` is high
if any bit of any macro read wrong. Both hold until the next start, until
``mbist_mode`` falls, or until a core reset. ``STATUS`` repeats them, with the
failing macros.

In ``mbist`` mode the merge gives no-ops, so valid headers pass unchanged with
their normal latency. The test leaves every word at zero, and the table enable
bits are clear, so after BIST you reload the memories and set the enables
again.

``mbist_mode`` is held by case analysis in each timing mode. The pins are
captured by ``axi_clk`` registers beside the south edge. ``mbist_start`` is
taken only while ``mbist_mode`` is high. ``mbist_done`` and ``mbist_fail`` are
driven from ``axi_clk`` registers and are low whenever ``mbist_mode`` is low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 833.3 ps (1.2 GHz)
     - core clock pin
   * - ``axi_clk``
     - 1,666.7 ps (600 MHz)
     - ``clk`` divided by two outside the block, rising with ``clk``
   * - shift clock
     - 10 ns (100 MHz)
     - both clock pins during scan shift

Setup is timed with 25 ps of uncertainty, hold with 8 ps, and 5% on-chip
variation. A transfer from ``clk`` to ``axi_clk`` is a level held for at least
two ``clk`` cycles. Only the two reset synchronizers cross asynchronously.

Clock gating
~~~~~~~~~~~~

Every clock gate is an ``ICGx*_ASAP7_75t_R`` behind the ``clock_gate`` wrapper,
with its test enable on ``scan_en``. Each enable is high in the cycle before
the edge that it opens.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate
     - Enable
     - Loads
   * - free-running
     - none
     -
     - valid pipeline, qualified hits, tile enables, command and BIST control, reset synchronizers, every register with a reset
   * - input bank
     - beside the bank at the west end
     - ``hdr_in_valid``, straight from the pin
     - stage 1 header, action data and match addresses
   * - spine root
     - at the spine's clock entry
     - any valid of stages 1 to 7
     - the bank gates of stages 2, 3, 7 and 8
   * - spine bank
     - one for each of stages 2, 3, 7, 8
     - the valid of the stage before
     - that stage's data registers
   * - SRAM
     - one for each memory, at register-tree latency
     - header read, command grant, or ``mbist_mode``
     - the five macros' clock pins
   * - staging
     - one
     - staging write or read-back capture
     - the staging register
   * - tile
     - root gate behind the tile's clock pin
     - ``clk_en``
     - the whole tile

The tile enable is a register for each tile, fed with the valids of stages 2,
3 and 4, so its output is high while stages 3, 4 or 5 hold a valid header and
the tile clock runs for the edges at which T1, T2 and T3 take that header.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pin. Each is synchronized by two flip-flops
of its own clock and then acts synchronously, because no ASAP7 scan flip-flop
has an asynchronous reset. The tiles and data registers have no reset, because
the valid pipeline qualifies every data word.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
   * - core
     - valid pipeline, qualified hits, tile enables, ``CTRL``, ``CMD``, the pending command, the core side of the AXI handshake, the BIST controller and its results
   * - AXI
     - the AXI slave and its held requests, and, in the core domain, the pending command and the core side of the handshake

The staging register and the memories keep their contents through either
reset.

No port accepts a transfer while the logic behind it is in reset:

* Headers are dropped while the core domain is in reset. ``hdr_out_valid`` is
  low from P+13, where P is the first edge that samples ``rst_n`` low, until
  the first header taken after the reset has passed the pipeline.
* The AXI slave holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low
  while the core domain is in reset or about to enter it, and from Q+2 of an
  AXI reset until Q'+2 (:doc:`interface` defines Q and Q').

A core reset is applied in two steps, so an AXI access never reaches a core in
reset. The synchronized ``rst_n`` first blocks the AXI slave from accepting.
The core logic is reset eleven ``clk`` cycles later, by which time every
access that was accepted has had its result passed back to the AXI domain.
Eleven is the worst case: a write and a read can both be accepted at the last
``axi_clk`` edge before the block is seen, they are served in turn, and the
core answers a read two edges after it takes it, so the last response register
loads at the twelfth ``clk`` edge after the block rises. The
AXI slave stays blocked until the core reset has ended. An accepted access
that meets an AXI reset is dropped together with its response.

Because of this delay, ``rst_n`` must be held low for at least 13 ``clk``
cycles. Headers still in the pipeline when the core logic is cleared are
lost, and :doc:`interface` gives the exact edges.

Scan
----

Scan is full, with mux-D scan flip-flops (``SDFH*``) and no lockup latches.
Each clock domain has its own chains: four in each tile, 15 in the top's
``clk`` domain and one in the ``axi_clk`` domain, which gives 48 chains at the
top.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 4t to 4t+3
     - the four chains of tile t
   * - 32 to 46
     - the top's ``clk`` domain
   * - 47
     - the top's ``axi_clk`` domain

Scan outputs are gated by ``scan_en`` so that they are constant outside shift.
``scan_mode`` is high in both scan modes: it lets the reset pins drive the
synchronized resets directly, so that they are controllable in capture. No
chain ends on a synchronizer's first stage. The RTL declares the scan ports and
ties the outputs low; the chains are stitched after placement.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` and ``axi_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - 100 MHz on both clock pins
   * - ``capture``
     - 0
     - 1
     - 0
     - ``clk`` and ``axi_clk``
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` and ``axi_clk``

The tile has the modes ``func``, ``shift`` and ``capture``.

Floorplan
---------

See :doc:`floorplan` for the derivation of every size. The top is a rectangle
with four tiles above and four below a horizontal spine. Column c holds tile 2c
in the north row (R0, pins on its south edge) and tile 2c+1 in the south row
(MX, pins on its north edge). The spine holds five SRAM pairs in bit order,
the input registers at its west end, the output registers at its east end and
the AXI, BIST and control logic at its centre, beside the south edge pins.

The die width and height are whole even numbers of 50 um bump pitches, so
that a block abutted to its neighbour in the pipeline meets bumps of the same
net: bump (i, j), centred at (25 + 50i, 25 + 50j) um, is VDD where i + j is
even, in the block's own coordinates and in its neighbour's. The floorplan
script checks this.

Tiles route on M1 to M6, top signals up to M7, and M8 and M9 carry power only.

Power grid
----------

The package bumps form a 50 um checkerboard over the whole block. The top grid
has M9 vertical and M8 horizontal straps aligned to the bumps, M7 straps over
the tiles and the spine, and a macro grid on M5 to the SRAMs' M4 pins. The
tile grid is the M1 and M2 rails with straps up to M6, whose M6 straps are
the tile's power pins.

The tile column pitch is a whole multiple of the M7 strap pitch (5.76 um
for each net), so the M7 straps land at the same offsets from every tile's
origin, with a strap of each net near both tile ends. The tile's own IR run is
fed at exactly those offsets.

The static IR-drop limit is 3% at 1.25 times the peak workload, which is 2.4%
at the peak workload that the testbench simulates. The tile takes 0.6% and the
top 1.8%, because the drops of the two levels add.
