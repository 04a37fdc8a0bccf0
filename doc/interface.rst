Interface behaviour
===================

This page states what you see at every port and register of ``alu_top`` in
every cycle, and the outcome wherever two requests meet on one address or
resource. Edges are rising edges of ``clk`` unless they are called ``axi``
edges, which are the rising edges of ``axi_clk``. An ``axi`` edge falls on
every second ``clk`` edge.

Header path
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Behaviour
   * - ``hdr_in_valid``
     - in
     - sampled at every edge; no backpressure
   * - ``hdr_in_data[1023:0]``
     - in
     - sampled with ``hdr_in_valid``; ignored when it is low
   * - ``match_hit0``, ``match_hit1``
     - in
     - sampled with ``hdr_in_valid``
   * - ``match_addr0[5:0]``, ``match_addr1[5:0]``
     - in
     - sampled with ``hdr_in_valid``
   * - ``match_adata[255:0]``
     - in
     - sampled with ``hdr_in_valid``
   * - ``hdr_out_valid``
     - out
     - high for exactly one cycle for each header, eight cycles after it entered
   * - ``hdr_out_data[1023:0]``
     - out
     - the transformed header while ``hdr_out_valid`` is high; keeps the last
       header while it is low, also through a core reset

A header sampled at edge P is loaded into the output registers at edge P+7,
so ``hdr_out_valid`` is high in the cycle after P+7 and the next stage samples
it at P+8. Gaps between headers are kept exactly.

The qualified hit of a table is ``hdr_in_valid`` and its ``match_hit`` and its
``CTRL`` enable bit, all sampled at P, and it is 0 in ``mbist`` mode. A
memory is read at edge P+1 only when its qualified hit is 1.

A ``CTRL`` write that the core takes at edge k applies to every header sampled
from edge k+1 on. The core takes an access at an edge k after its last channel
handshake and before its response is loaded, and you cannot rely on which;
headers sampled in between may use the old or the new enables. Every header
that you present after you have seen the B response uses the new enables.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - high while the channel's holding register is empty and neither domain
       is in reset or blocked; registered
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - the write response; ``axi_bresp`` is zero while ``axi_bvalid`` is low
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - the read response; data and response are zero while ``axi_rvalid`` is
       low
   * - ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``
     - ignored

Every output is driven straight from an ``axi_clk`` flip-flop. A channel stays
full from its handshake until the response handshake of the same access (B for
AW and W, R for AR), so the slave holds at most one write and one read. AW and
W can arrive in either order or together. The ready of a channel goes high
again at the ``axi`` edge of the response handshake.

With nothing else in flight (a response that waits only for its ready does
not count), when the later of AW and W completes at ``axi`` edge a,
``axi_bvalid`` is high from ``axi`` edge a+2. When AR completes at a,
``axi_rvalid`` is high from a+3, because the core registers the read select
twice.

Requests that meet
~~~~~~~~~~~~~~~~~~

A complete write and a read held at the same time are served in turn: the
write first after an AXI reset, afterwards the kind that was not served last.
The first is served with its own latency, from a+2 for a write and from a+3
for a read. The second response comes two or three ``axi`` cycles after the
first. A read and a write of the same register held together therefore return
the old or the new value according to that turn, so the order is free. If you
need a fixed order, wait for the B response before you issue the read.

A ``CMD`` write is answered after the core has decided it. When the response
is OKAY, the command is pending, or already done, at the edge at which
``axi_bvalid`` rises.

Commands
--------

A commit or read-back is taken at an edge k as described under Header path,
and it is pending after k. It executes at the first edge from k+1 on at which
stage 1 does not read its memory (no valid header in stage 1, or that header's
qualified hit of this table is 0). A header that reads the same memory at that
edge has priority.

* A commit stops pending at the edge at which it executes. A header whose
  read is at that edge or earlier sees the old word, a later one the new word.
* A read-back reads at the edge at which it executes, loads the staging
  register at the next edge and stops pending there. A read-back whose read
  has executed still loads the staging register, even when a reset or
  ``mbist`` mode arrives before the loading edge.
* An abort that the core takes at the edge at which the command executes has
  no effect, and the command completes.

.. list-table:: Refusals (SLVERR, nothing changes)
   :header-rows: 1

   * - Access
     - Refused when
   * - any write
     - ``axi_wstrb`` is not 4'b1111, an abort too
   * - write ``STAGEi``
     - a command is pending
   * - write ``CMD`` with op 1 or 2
     - a command is pending, or the block is in ``mbist`` mode
   * - write ``CMD`` with op 0
     - always
   * - write ``CTRL``
     - the block is in ``mbist`` mode
   * - write ``STATUS`` or ``ID``
     - always
   * - read or write of an unmapped address
     - always; a read returns zero data

A ``STAGEi`` read is served while a command is pending and returns the
register's present contents. ``STATUS`` bits 1 and 2 read zero while no
command is pending. ``CMD`` keeps its value through an AXI reset, and a core
reset clears it.

Resets
------

Core reset
~~~~~~~~~~

Let P be the first edge that samples ``rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - P+1
     - the synchronized reset rises and blocks the AXI slave
   * - P+2 or P+3
     - the readies are low from the first ``axi`` edge at or after P+2
   * - P+5
     - the last header that leaves normally is sampled here or earlier
   * - P+6 to P+12
     - headers sampled here are lost in the pipeline
   * - P+13 onward
     - the core logic is cleared at every edge until the reset has ended;
       ``hdr_out_valid`` is low

Up to edge P+12 the core works as usual: headers sampled up to P+12 read the
memories, and a pending command executes by the usual rule.

Let P' be the first edge that samples ``rst_n`` high again. The core logic is
cleared up to edge P'+12. The first header that is taken is the one sampled at
P'+13, and the readies go high at the first ``axi`` edge at or after P'+13.
Hold ``rst_n`` low for at least 13 ``clk`` cycles.

Every transfer that the slave accepted before the block has its response
register loaded before the core is cleared.

AXI reset
~~~~~~~~~

Let Q be the first ``axi`` edge that samples ``axi_rst_n`` low. Offsets from
Q and Q' count ``axi`` edges. The synchronized reset rises after Q+1 and
clears the slave at every ``axi`` edge from Q+2 on. Transfers that complete at
Q+1 and Q+2 are dropped, as is every access that has no response yet, and the
readies are low after Q+2. In the core, the pending command and the handshake
are cleared from the ``clk`` cycle after Q+1 until the reset ends. No command
executes at any ``clk`` edge after ``axi`` edge Q+1 until the reset has ended.

Let Q' be the first ``axi`` edge that samples ``axi_rst_n`` high again. The
readies go high at Q'+2, so the first transfer can complete at Q'+3.
``axi_rst_n`` must be sampled low at two ``axi`` edges or more, so that Q' is
Q+2 or later; holding it low for three ``axi_clk`` cycles ensures this.

Memory BIST
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``mbist_mode``
     - sampled at ``axi`` edges; static in each mode
   * - ``mbist_start``
     - a rising edge sampled at an ``axi`` edge, with ``mbist_mode`` high,
       starts a test; a new rising edge during a test restarts it.
       ``mbist_start`` that is already high at m starts a test there (s is m).
   * - ``mbist_done``
     - high from the end of a test until ``mbist_mode`` falls or the next start;
       low while ``mbist_mode`` is low
   * - ``mbist_fail``
     - high only together with ``mbist_done``, when a macro read wrong

Offsets from m, s and f count ``clk`` edges. Let m be the ``axi`` edge that
samples ``mbist_mode`` high. The core enters ``mbist`` mode after edge m+1,
and a header sampled at m+1 or later gets no-ops. The table enables and a
pending command are cleared at m+2.

Let s be the ``axi`` edge that samples a rising ``mbist_start``. The March
test runs from edge s+1 for 640 ``clk`` cycles. Each macro's wrapper reduces
its compare over two edges, sixteen bits a group first, and ``mbist_done`` is
high from edge s+646. ``STATUS`` bits 25:16 collect the failing macros while
the test runs and are final when ``mbist_done`` rises.

Let f be the ``axi`` edge that samples ``mbist_mode`` low. ``mbist_done`` and
``mbist_fail`` fall after f. The core leaves ``mbist`` mode after edge f+1 and
clears the results and any running test at f+2.

A core reset ends a running test and clears its results; ``mbist`` mode
follows the pin alone. A test cut short by a restart, by ``mbist_mode``
falling or by a core reset leaves the memory contents undefined.

Scan
----

``scan_out`` is zero whenever ``scan_en`` is low. ``scan_in`` is read only in
shift. ``scan_mode`` changes nothing in functional operation except that the
reset pins then drive the synchronized resets directly.
