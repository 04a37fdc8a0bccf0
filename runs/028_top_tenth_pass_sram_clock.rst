Tenth pass: SRAM clock buffers in the touch-up round, final database, sign-off
=============================================================================

The touch-up round of the top's ECO run again on the tenth pass's main
round (``runs/026``: route stage of commit 92ec393, main round of commit
7a55ea7, 12 threads), with commit 1214a3d, which adds a clock buffer
halfway along an SRAM's long clock wire and makes delay cells smaller once
more after the last hold repair. Then the final stage, the project's
flat-timing and port-skew scripts, and a whole sign-off run with
``--record``. Figures come from the flow's reports, the scripts' reports
and the command's, as named. Timing into and out of the SRAMs rests on the
macro's typical-only model, and those figures are estimates.

Why the SRAM clocks
-------------------

An OpenSTA session on the ``runs/026`` database and SPEF (clock arrival
at each SRAM's clock pin, midway between early and late edge):

- The SRAMs were clocked at 759 to 843 ps at SS against clk's mean of
  750.7 ps, and the BIST registers that feed them at 712 to 755 ps.
  ``g_imem[0].u_imem.g_macro[2]`` came last, at 843.3 ps (546.6 ps at
  FF), 127 ps after ``g_imem[0].u_imem.g_macro[2].u_sram.bist_mode``.
- Its clock pin hangs alone on ``clkbuf_3_6_1`` of ``g_imem[0]``'s gated
  SRAM tree, 125.6 um of wire away on the far side of the SRAM row:
  53.0 fF, 105.0 ps of wire delay and 238.6 ps of slew at the pin at SS.
  ``g_imem[0].u_imem.g_macro[0]`` (105.5 um) and
  ``g_imem[1].u_imem.g_macro[3]`` (97.3 um) hang the same way; the other
  seven lie within 55 um of their drivers.
- The late clock asks the select and write-data paths into that SRAM for
  about 170 ps of delay at FF (127 ps of skew, 50 ps of hold in the
  macro's model), which the hold repairs had put on the shared select net:
  the worst setup path, into ``g_imem[1].u_imem.g_macro[2]``, ran through
  ``hold85320`` (BUFx2, 34 loads, 234.1 ps of slew, 115.1 ps) and
  ``hold84730`` (HB4xp67, nine loads, 252.6 ps), and the worst hold miss
  (-25.1 ps at FF) was still into ``g_imem[0].u_imem.g_macro[2]``.
- In the same session with placement parasitics, a BUFx12 at (250, 140),
  in the channel that the pin faces and halfway up to the driver, took
  that SRAM's clock from 846.6 to 817.6 ps at SS and from 559.9 to
  516.6 ps at FF, and its clock slew from 261 to 83 ps. The same for the
  other two took 18 and 5 ps at SS (32 and 21 ps at FF).

Commit 1214a3d puts such a buffer on every SRAM clock pin more than 80 um
of Manhattan distance from its driver, before the round's repairs, and
makes delay cells smaller once more after its last hold repair
(``shrink_hold_cells``, as before).

Touch-up round (commit 1214a3d)
-------------------------------

The stage's first run under ``make top-final`` (from 19:08 UTC) was killed
by the kernel for want of memory at 19:28 UTC, in detailed routing: the
main session of the stage waits with the route stage's database loaded
while the touch-up session runs, the touch-up session reached 20 GB, and
a whole sign-off run of ``runs/026``'s database (``runs/027``) held
another 20 GB. The touch-up round then ran on its own, as the stage runs
it (``BLOCK=alu_top NUM_THREADS=12 openroad -no_init -exit -threads 12
flow/alu_top/eco_touch_up.tcl``, 20:18 to 21:13 UTC, 3,310 s, 20.8 GB
peak), with a 16 GB swap file added on the machine; ``make top-final``
then took its database and ran the final stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Result (flow reports; estimate on the changed nets until extracted)
   * - Read the main round's database and extraction
     - setup -115.9 ps at SS, hold -25.5 ps at FF, 31 slew or capacitance
       misses (as in ``runs/026``)
   * - SRAM clock buffers
     - 3 (``eco_sram_clock_0`` to ``_2``, at (72.6, 147.6), (249.9,
       140.0) and (338.7, 147.0)); setup -115.9 ps (TNS -3.15 ns, up from
       -0.95 ns, as the SRAMs' inputs lose what their clocks gain), FF
       hold -7.7 ps (TNS -14.4 ps)
   * - Slew repair, clock-pin slew
     - 8 buffers in 32 nets; 5 clock-pin changes (``g_tile[2].clk_en``
       again gets a clock buffer of its own)
   * - Setup: size up, Vt swaps (276 endpoints)
     - 155 cells sized up, 27 swapped; setup -32.3 ps (TNS -70.6 ps), FF
       hold -17.0 ps
   * - Hold repair (53 endpoints)
     - 1 hold buffer; FF hold -15.5 ps (TNS -135.2 ps)
   * - Vt swaps (107 endpoints), hold repair again (36), smaller delay cells
     - 155 cells sized up; FF hold -15.5 ps (TNS -62.4 ps); 15 delay cells
       made smaller in the round
   * - Legalize, route 478 nets again (211 cells new, moved or resized)
     - 0 router and 0 antenna violations
   * - Extracted (``5_eco_slack.txt``)
     - setup **-17.4 ps** (TNS -17.4 ps), hold +8.3 ps (SS) and **-7.3 ps**
       (FF, TNS -29.4 ps)

The round's slack report after its first hold repair reads setup 0.0 ps
and TNS 0.0 ps at SS, and so do the two after it, while the Vt-swap step
that follows found 107 endpoints that missed setup. Those three setup
figures are not taken as measured; the extraction at the end is.

Final database (``6_final``, 504.6 s)
-------------------------------------

- Timing, extracted: setup -17.6 ps at SS (TNS -17.9 ps), hold +8.3 ps at
  SS and -7.3 ps at FF (TNS -29.4 ps).
- Clock ``clk``: mean 750.5 ps at SS, skew 301.1 ps (196.2 ps at FF,
  was 220.3 ps); latest sink 839.8 ps at SS (522.4 ps at FF, was
  546.6 ps). Port window by the flow's count 65.9 ps at SS (41.2 ps at
  FF) against 41.7 ps, worst ``g_tile[2].clk_en`` as before.
- 20 slew misses in the final stage's report, worst 340.1 ps at
  ``hdr_out_data[760]``'s scan enable (limit 320 ps).
- 92,299 instances without fill (2,618,034 fill cells), 45.1%
  utilization, SLVT 1.4%, cell area 66,105.6 um2.

M7 of the final top (``scripts/layout_picture.tcl`` with
``PICTURE_LAYERS=M7`` at 1.6 um a pixel):

.. image:: 028_top_final.png

Project scripts on the final database
-------------------------------------

``scripts/flat_timing.tcl`` (8 sessions, one at a time) on the final
netlist and SPEF with each tile bound to the tile's netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (failing endpoints)
     - Hold (failing endpoints)
   * - func, capture, mbist at SS
     - -6.1 ps (1: ``hdr_in_data[735]`` into ``in_header[735]``)
     - +8.3 ps
   * - func, capture, mbist at FF
     - +185.6 ps
     - -9.6 ps (23; worst ``hdr_in_data[129]`` into ``in_header[129]``)
   * - shift at SS
     - +8.28 ns
     - -8.7 ps (2; ``scan_in[42]`` into ``g_tile[5].clk_en``)
   * - shift at FF
     - +8.70 ns
     - -9.6 ps (24)

No SRAM pin is among the worst any more. Across the tile boundary: hold
out of the tiles -2.1 ps at FF (``g_tile[4]`` ``out_result[41]`` into
``co_result[553]``), shift-mode hold into the tiles -7.7 ps at FF
(``scan_in[14]`` into ``g_tile[3].u_tile/cont_t1[400]`` SI), as in
``runs/027``. The script counts port budgets from the register nearest
the mean of every register, tiles included, so its input figures differ
from the flow's (-17.6 ps).

``scripts/port_skew.tcl`` (func): unchanged from ``runs/027``, since the
round does not touch the tiles' clocks. 140 tile port registers at SS
(93 inputs of ``g_tile[2]``, 25 and 22 outputs of ``g_tile[4]`` and
``g_tile[5]``) and 241 at FF (47 and 101 inputs of ``g_tile[2]`` and
``g_tile[4]``, 93 outputs of ``g_tile[4]``) lie outside 41.7 ps, worst
-54.6 ps at FF; ``g_tile[4]`` is clocked at 716.1 ps at SS against the
top registers' 750.4 ps.

Sign-off run
------------

``signoff run signoff/alu_top.toml -j 8 --record`` on this final
database, from a checkout of commit 1214a3d, started 21:26 UTC. The
command times one mode and corner at a time, and ``runs/027`` showed its
IR and clock checks taking another two hours after the timing, so
``--only ir`` and ``--only clocks`` runs (own ``--out`` folders, 4 jobs
each) were started beside it at 23:06 UTC. The IR run passed at 23:42
UTC (``PASS ir 2 of 2``, ``build/signoff/alu_top_028_ir``): VDD 1.57%
(11.0 mV), VSS 1.69% (11.9 mV) against 1.8%, the same as ``runs/027``.
The clocks run had not reported. What had reported when the
session landed is below (slack and electrical judged at 23:33 UTC);
clocks, routing, levels, the verdict and the record were still to come, and ``runs/signoff.csv`` holds no figures of this run.

.. code-block:: text

   PASS  lock, size, design, coverage, structure, bench, equiv, gatesim,
         rtl, placement, mutants (one survivor, as before), lvs, drc,
         crossings, grid, macros, parasitics, corners
   N/A   frozen, rebuilt, antenna
   OPEN  electrical   13 of 25 items passed
         slew/SS: 2 pins over, hdr_out_data[12] 323.5 ps, scan_out[35] 320.2 ps (at most 320)
         slew/TT: 9 pins over, hdr_out_data[760] SE 323.4 ps
         slew/FF: 18 pins over, hdr_out_data[760] SE 340.1 ps (each mode alike)
   OPEN  slack        65 of 72 items passed
         setup/func/SS: -15.3 ps, hdr_in_data[735] to in_header[735]; 1 of 40,110 endpoints
           (capture and mbist alike)
         hold/func/FF: -7.3 ps, bist_chip_enable to g_imem[1].u_imem.g_macro[3] ce_in;
           11 of 40,106 endpoints, 29.4 ps in all (shift, capture and mbist at FF alike)
         hold/shift/SS: passes (it missed by 1.0 ps in runs/027)

Read from the run's own timing reports (``timing/MODE/CORNER/sta.tsv``
and ``max_slew.rpt``, every mode and corner but capture at FF, which
had not finished), before its checks judged them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, capture, mbist at SS
     - **-15.3 ps** (1 endpoint: ``hdr_in_data[735]`` into
       ``in_header[735]``)
     - +8.3 ps
   * - func, capture, mbist at TT
     - +114.6 ps
     - +7.5 ps
   * - func, mbist, shift at FF
     - +166.4 ps (shift +8.70 ns)
     - **-7.3 ps** (11 endpoints: ``bist_chip_enable`` into
       ``g_imem[1].u_imem.g_macro[3]`` ``ce_in``, ``u_cfg_regs``'s
       ``capture_word[37]`` into ``staging[1160]`` SI -5.0 ps, and SRAM
       write-data and chip-enable pins to -4.8 ps)
   * - shift at SS and TT
     - +8.28 ns, +8.55 ns
     - +1.0 ps, +7.5 ps

Slew: 3, 10 and 19 lines in ``max_slew.rpt`` at SS, TT and FF, the same
pins as in ``runs/027`` (``hdr_out_data[12]`` 323.5 ps at SS, the output
bank's scan enables at FF, worst 340.1 ps); no capacitance miss.

What this pass shows, and next
------------------------------

- The SRAM clock buffers took the slow corner's setup from -72.5 ps to
  -15.3 ps and the fast corner's hold from -25.1 ps to -7.3 ps in the
  command's own timing, with three buffers and 211 changed cells; the
  BIST select is no longer the worst path.
- Left: one input (``hdr_in_data[735]``, -15.3 ps), eleven hold endpoints
  at FF up to -7.3 ps, the output bank's scan-enable and two output slews
  (up to 340.1 ps against 320 ps), and the tiles' clock arrival in flat
  timing (``g_tile[4]`` and ``g_tile[5]`` 29 to 34 ps early at SS, 140
  port registers outside the window). The tiles' clocks and the scan
  enable's fan-out at the output bank belong in the ECO's main round.
- The ECO stage needs about 32 GB while its touch-up session runs.
