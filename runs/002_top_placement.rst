Top, first placement
====================

The full-size top (eight tile macros, ten SRAMs, 31,977 cells at synthesis)
was taken through floorplan and placement with the scripts of commit ff6c900
(placement without routability driving, which is what that commit sets for
the top), at 4 threads. The tiles were timed with stand-in Liberty views that
carry the tile's own port budgets (450 ps outside, inputs and outputs),
because the views of the placed tile had no clock tree and gave a clock to
output of -2.2 ns. The SRAM has a typical view only, so every SRAM path is an
estimate. Slack is at the slow corner with ideal clocks, before timing repair.

Floorplan
---------

The die is 500 x 300 um, 10 x 6 bump pitches, both even. The plan's 550 um
was narrowed because the real tile is 98 x 49 um: four columns at a pitch of
103.68 um (six M7 strap pitches of 17.28 um) span 409 um, and 600 um would
have left 95 um empty at each end. The spine is 198 um high, against the 125
um that its 2,100 horizontal signals need on M4 and M6.

Global route at placement
-------------------------

Design review finding 10 asked for the spine's congestion at the first
placement. Global route finished with no overflow on any layer, at 29.6%
usage (M4 39.7%, M6 17.4%) and 2.79 m of wire. One gcell at the mouth of the
centre channel showed an overflow of 2 in an intermediate iteration, and none
in the result.

.. code-block:: text

   Total         15151519       4490804           29.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2793126 um

Timing of the spine hops
------------------------

.. code-block:: text

   hop                                           setup_ps   hold_ps
   enable u_in_gate.u_icg                           287.2     120.7
   enable u_spine_gate.u_icg                        554.5     103.6
   enable u_cfg_regs.u_stage_gate.u_icg              63.8     246.4
   tile clock enables                               153.3      98.7
   match address to SRAM                            123.8     341.3
   SRAM read through merge to IR                     62.4     204.1
   IR to tile pins                                 -120.8      65.8
   tile pins to CO                                  235.9     356.2
   CO to OUT                                        263.1      91.6
   header in                                        144.6      -6.8
   match results in                                 179.8      -6.9
   header out                                        87.3     126.5
   AXI in / out                               475.4 / 526.1
   BIST out (mbist)                                 643.4
   worst slack max -216.2   tns max -138826.8   worst slack min -6.9

Every clock-gate enable meets with margin, including the input bank's gate
beside the bank (design review finding 4), and the AXI and BIST ports meet
theirs in ``func`` and ``mbist`` (finding 7).

The spare pipeline cycle is not used. The path that decides it, the input
register ``g_imem[0].u_imem.read_address[2]`` to ``addr_in[2]`` of the
farthest macro of memory 0, arrives at 634.5 ps with 123.8 ps to spare before
any repair.

Two misses remain. The eight-way broadcast from each IR register to the tile
pins arrives at 546 ps against the tile's 450 ps budget (-120.8 ps); a
scratch repair reached -27 ps, so either the IR registers are duplicated for
each column or the budget between the levels moves. The read-back path from
the request to the AXI read data (``request_write`` to ``response_rdata``)
misses by 216 ps before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances, taps included
     - 57,685 (13,085 taps)
   * - Utilization, macros included
     - 41.6%
   * - SLVT share
     - 0.9%
   * - Worst setup slack, slow corner
     - -216.2 ps
   * - Global-route overflow
     - 0

Not run: clock tree, routing, IR drop, and any timing at the fast corner.
