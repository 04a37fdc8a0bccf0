Tenth pass: top ECO in two sessions, final database, partial sign-off
=====================================================================

The top's ECO, final stage and a partial sign-off run on the tenth pass's
routed database (``runs/025``: RTL 13cd513, route stage of commit
92ec393, 12 threads), on the machine of ``runs/025``. The ECO ran twice:
first as commit 1b8ae9e left it, one session for both rounds, then with
commit 7a55ea7, which gives the touch-up round a session of its own.
Figures come from the flow's reports and from OpenSTA sessions on the
stage's database and SPEF, not from sign-off, unless named. Timing into
and out of the SRAMs rests on the macro's typical-only model, and those
figures are estimates.

Main round (commit 1b8ae9e, 12:26 to 13:35 UTC)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result (SS unless named)
   * - Read the routed database, extracted
     - setup -66.8 ps (TNS -10.11 ns), hold -14.3 ps (SS) and -31.1 ps
       (FF, TNS -2.37 ns)
   * - Clock-pin slew
     - 10 changes (three clock buffers to BUFx12f, seven registers on
       clock buffers of their own; ``g_tile[1].clk_en`` had 90.4 ps)
   * - Port-register balance (the flow's count, 11,323 registers)
     - 28 clock changes in three rounds; ``spine_enable`` from -78.9 ps to
       within 34 ps; 34.6 ps at the end against 41.7 ps (estimate on
       the changed nets)
   * - Clock buffers that abut (the eighth pass's IR spot)
     - three copies made at global route moved 5.76 um along their rows
   * - Vt swaps, smaller delay cells
     - setup -54.4 ps after the swaps, +0.4 ps after 239 delay cells were
       made smaller (global-route estimate on the changed nets)
   * - Hold repair, function then test modes (51 test-mode inputs)
     - hold +9.1 ps at SS, setup still met (estimate)
   * - Legalize, route 1,658 nets again (222 swaps, 848 cells new, moved or
       resized)
     - 8,885 violations after the first pass, 0 at the end; no antenna
       violation
   * - Extracted
     - setup **-115.9 ps** (TNS -946.6 ps), hold -1.0 ps (SS) and -25.5 ps
       (FF, TNS -398.6 ps); 31 slew or capacitance misses

The worst path of that extraction (OpenSTA session on the main round's
database and SPEF) runs from the BIST mode register
``g_imem[0].u_imem.g_macro[2].u_sram.bist_mode`` through ``place59081``
(BUFx5, 73 loads, 55.4 fF, 47.0 ps of wire) and ``place59079`` (BUFx2, 35
loads, 204.7 ps of slew) into ``hold84730``, a hold delay cell (HB4xp67)
with nine loads that took 243.7 ps, to ``wd_in[37]`` of
``g_imem[1].u_imem.g_macro[2]``. The same endpoint had +78.0 ps on the
route stage's extraction, through ``place57330`` (BUFx10, 84 loads) and
one HB4xp67 of a single load. The fast corner's hold misses are the same
register into ``g_imem[0].u_imem.g_macro[2]``'s write data, behind pairs
of HB4xp67.

The touch-up round then started in the same session and did not get past
its first command: ``remove_fillers`` ran for over an hour on one thread.
A stack taken with gdb showed it in
``drt::DesignCallBack::inDbITermPostDisconnect``, the detailed router's
callback, which copies its tables for every cell that leaves the block
once the session has routed in detail. The run was stopped at 14:45 UTC.

Touch-up round in a session of its own (commit 7a55ea7)
-------------------------------------------------------

Commit 7a55ea7 splits the stage. The main round writes
``5_eco_main.odb`` and its SPEF with a key beside them (the hash of the
stage's inputs other than ``flow/alu_top/eco_touch_up.tcl``, and the
thread count), and starts the touch-up round in a new openroad session; a
run of the stage whose key matches goes straight to the touch-up round.
The settings and procedures of both rounds moved unchanged to
``flow/alu_top/eco_common.tcl``. The main round's database and SPEF of
13:35 UTC were taken as ``5_eco_main.*`` and keyed by hand for this run:
the commands of the main round are those that wrote them; only the output
names differ.

The touch-up round also sizes cells up for setup now (``-sequence
"sizeup,vt_swap"``, delay cells kept from it). Its first run (15:00 to
15:18 UTC) was stopped before routing, with FF hold at -41.3 ps on the
estimate after its hold repair and its last Vt swaps (which sized 43
cells up); the swaps were taken for the cause, and the second run repairs
hold once more after them. Its reports show that the hold repair itself
made the miss:

.. list-table::
   :header-rows: 1

   * - Step (touch-up, second run)
     - Result
   * - Slew repair, clock-pin slew
     - 8 buffers in 32 nets; 5 clock-pin changes (``g_tile[2].clk_en`` at
       98.9 ps gets a buffer of its own)
   * - Setup: size up, Vt swaps
     - 43 cells sized up, 5 swapped; setup -32.3 ps (TNS -70.6 ps), FF
       hold -24.8 ps (estimate on the changed nets)
   * - Hold repair
     - 113 endpoints; the repair resized 46 cells and FF hold went to
       -41.3 ps (TNS -2,176 ps), worst ``g_imem[0].u_imem.g_macro[2]``
       ``wd_in[136]``; setup met
   * - Vt swaps, hold repair again
     - 43 cells sized up again; FF hold -41.5 ps (TNS -1,418 ps)
   * - Legalize, route 233 nets again (112 cells new, moved or resized)
     - 0 router and 0 antenna violations
   * - Extracted (``5_eco.txt``, ``5_eco_slack.txt``)
     - setup **-72.5 ps** (TNS -846.9 ps), hold +8.3 ps (SS) and
       **-25.1 ps** (FF, TNS -391.2 ps)

The stage took 3,539 s in that run (the route stage's database read
first, then the touch-up session), and the final stage 512 s.

Final database (``6_final``)
----------------------------

- Timing, extracted: setup -72.5 ps at SS (TNS -846.9 ps), hold +8.3 ps
  at SS and -25.1 ps at FF (TNS -391.2 ps).
- Clock ``clk``: mean 750.7 ps at SS, skew 304.4 ps over 12,887 sinks;
  port window by the flow's count 65.7 ps at SS (41.0 ps at FF) against
  41.7 ps, worst ``g_tile[2].clk_en``, whose register the touch-up round
  gave a clock buffer of its own; ``axi_clk`` 10.1 ps against 83.3 ps.
- 20 slew misses in the final stage's report, worst 341.6 ps at
  ``hdr_out_data[760]``'s scan enable (limit 320 ps): the output bank's
  and ``staging``'s SE pins, as on the ninth pass.
- 92,289 instances without fill (2,618,201 fill cells), 45.1%
  utilization, SLVT 1.4%, cell area 66,101.0 um2.

The worst setup groups (OpenSTA session on ``6_final.odb`` and
``6_final.spef``, endpoints below -10 ps, 30 in all) all but one end at
SRAM pins (estimates): the BIST mode register into write data (12, to
-72.5 ps) and address (-44.8 ps), ``bist_write_data`` into write data (8,
-48.2 ps), ``command_address`` into address (-45.6 ps), the wrappers'
``bist_mode`` into write enables (-31.5 ps), ``axi_rst_n`` into write
enables (-21.1 ps) and ``staging[690]`` into write data (-17.0 ps); the
one other is ``hdr_in_data[735]`` into ``in_header`` (-17.5 ps). The
worst path now runs ``place59081`` (BUFx5, 32 loads) into ``place59079``,
which the round made a BUFx12f, and then into ``hold85320``, a BUFx2 that
the hold repair put ahead of 34 loads (234.1 ps of slew), into the same
nine-load HB4xp67 (251.8 ps). The hold repair undid the sizing.

M7 of the final top (signal wires and straps; ``scripts/layout_picture.tcl``
with ``PICTURE_LAYERS=M7`` at 1.6 um a pixel):

.. image:: 026_top_final.png

Partial sign-off run
--------------------

``signoff run signoff/alu_top.toml -j 12 --only slack,clocks,electrical,ir
--out build/signoff/alu_top_026`` on this final database, started 16:47
UTC, without ``--record``. It had not reported a verdict when the
session had to land (17:50 UTC): the command times the modes and corners
one session after another, and by then it had finished ``func`` at SS,
TT and FF, ``capture``, ``mbist`` and ``shift`` at TT and FF (``shift``
at FF only), and was timing ``mbist`` at SS; ``capture`` and ``shift`` at
SS, the clock checks and IR had not run. So no check of this pass is
judged. Read from the command's own reports of the sessions that had
finished (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``,
``max_slew.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Slew misses (``max_slew.rpt``)
   * - func, SS
     - -72.5 ps, BIST mode register into ``g_imem[1].u_imem.g_macro[2]``
     - +8.3 ps
     - 3 (``hdr_out_data[12]`` 323.5 ps)
   * - func, TT
     - +114.2 ps
     - +7.6 ps
     - 10
   * - func, FF
     - +167.0 ps
     - -25.1 ps, BIST mode register into ``g_imem[0].u_imem.g_macro[2]``
     - 19 (``hdr_out_data[760]`` SE 341.6 ps)
   * - capture and mbist, TT and FF; shift, FF
     - as func at the same corner (shift: +8.69 ns)
     - as func at the same corner
     - not read

The setup and hold misses are the flow's own (-72.5 ps, -25.1 ps). The
eighth and ninth passes missed shift-mode hold from the reset and scan
inputs (-44.8 and -36.3 ps at SS; -22.9 ps at FF on the ninth). At FF
this pass's worst shift-mode hold path is the function mode's (-25.1 ps,
the BIST register into an SRAM), so no reset or scan input is the worst
there; shift at SS was not read.

What this pass shows, and next
------------------------------

- The touch-up round works in a session of its own; in the session that
  routed in detail it cannot remove the fill in useful time.
- What misses now is the BIST select and write-data fan-out into the SRAMs
  (an estimate on the typical-only model): hold repair at the fast corner
  puts delay cells and buffers ahead of groups of loads of one select net,
  whose other loads then miss setup at the slow corner after the reroute.
  The SRAM ``g_imem[1].u_imem.g_macro[2]`` is clocked 22 ps ahead of the
  register that launches into it, and ``g_imem[0].u_imem.g_macro[2]``
  late enough that hold misses there. Next: keep hold repair from the
  select nets' shared buffers (a delay cell at each SRAM pin instead), and
  bring those two SRAMs' clock arrivals to their launching registers'.
- The port window grew from 34.6 ps (main round, estimate) to 65.7 ps at
  ``g_tile[2].clk_en``, which the touch-up round's clock-pin step gave a
  buffer of its own after the balance had run; the touch-up round does not
  balance again.
- The scan-enable slew misses at the output bank remain (20, to 341.6 ps).
