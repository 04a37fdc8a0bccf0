Twelfth pass: the ECO again, with new repeater trees, tile clocks and a second touch-up round
==============================================================================================

The eleventh pass's route stage database (``runs/029``, 12 threads) was
taken through the ECO and final stages again, with the ECO of commit
42e88ba. Figures come from the flow's logs and reports, OpenSTA sessions on
the named databases, the project's scripts and the sign-off command, as
named. Timing into and out of the SRAMs rests on the macro's typical-only
model, and those figures are estimates.

What the ECO changes
--------------------

Main round (``flow/alu_top/eco.tcl``), after its slew repair:

- ``eco_fanout.tcl``: every cell output (not a buffer's or a macro's) that
  reaches 512 or more loads through buffers, none a clock pin, loses that
  buffer tree; its loads fall into clusters of at most 32 neighbours along
  x, each behind a BUFx6f, on a chain of BUFx12f repeaters every 60 um out
  from the driver. Four trees: ``command_table``'s staging select (1,285
  loads, 30 buffers before) and its complement (``_45103_``, 1,283 loads,
  39 buffers), ``read_address[4]``'s read select (1,282 loads, 30 buffers)
  and the complement of ``g_merge[0].u_merge.hit0`` (``_37023_``, 570
  loads, 16 buffers); 168 buffers new.
- ``eco_tile_clock.tcl``: tile 1 gets a BUFx16f of its own beside
  ``delaybuf_43_clk``; tile 5's pin moves from ``delaybuf_2_clk`` (removed)
  onto ``delaynet_1_clk``; ``gr_leaf_split_16`` (tile 7) becomes SLVT. The
  edits rest on the port-skew check of ``runs/030`` (tiles 1 and 5 about 44
  and 40 ps after the top registers that feed them).
- The cells are made and connected in the database: ``insert_buffer``,
  after the incremental global route has started, stopped on the first
  tile pin with GRT-0703 ("No segment was found in the routing that
  connects to the pin position"), and ``remove_buffers`` given one list of
  names took 41,206 buffers out of a scratch session's block, the clock
  tree among them (it takes each name as an argument of its own).

First touch-up round (``eco_touch_up_roots.tcl``): each driver whose net
holds a tree's nearest repeaters gets a BUFx16f beside it that takes them;
each register that drives a tree (``command_table``, ``read_address[4]``,
``hit0``) moves onto its leaf buffer's input net; the nets so changed are
estimated from their placement (``est::estimate_parasitic_net``, then
``sta::delays_invalid``), and so are the resizer's changes after them.

Second touch-up round: each net with a slew miss on the first round's
extraction and 12 or more loads is split into groups of at most 8 loads by
halving, each behind a BUFx6f. In this round the placement estimate of the
split nets stopped the session with a segmentation fault
(``est::EstimateParasitics::computeAverageCutResistance``), also in a
scratch session with two corners loaded, so from the second round on the
changed nets keep the timing without wires.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Main round, ``make build/alu_top/5_eco.odb NUM_THREADS=12`` (03:44
       to 05:05 UTC)
     - 4 trees, 168 buffers; 123 Vt swaps, 76 delay cells made smaller, 888
       cells new, moved or resized, 1,574 nets to route again; detailed
       route: DRT-1231 at ``in_header[479]`` SE (try 1) and
       ``g_column[1].header[684]`` SE (try 2), try 3 clean (0 router, 0
       antenna violations)
   * - Main round, extracted
     - SS setup -332.9 ps (TNS -165.7 ns), SS hold -3.3 ps, FF hold
       -19.9 ps; 71 slew or capacitance misses. ``command_table``'s QN
       (SDFHx1) drove 25.9 fF at 323.7 ps of slew (197.8 ps), and the
       inverter of its complement (INVx1) 33.6 fF at 402.0 ps (298.9 ps):
       both repeaters' wires hung on the driver. The repeater chain itself
       took 40 to 95 ps a 60 um segment.
   * - Touch-up round without roots (the stage's first run of it)
     - repaired to -5.1 ps on its estimate; stopped in its detailed route
       once the extraction above was read
   * - Touch-up round 1, ``make build/alu_top/5_eco.odb NUM_THREADS=12``
       again (the main round stands, 2,084 s)
     - 2 SRAM clock buffers, 4 roots, 3 launch moves (to 718.4, 738.6 and
       738.5 ps at SS before), after them SS setup -119.7 ps on the mixed
       estimate; 9 clock-pin changes, 5 Vt swaps, 258 cells new, moved or
       resized, 568 nets; routed on the first try, 0 violations
   * - Round 1, extracted
     - SS setup -7.3 ps (TNS -8.0 ps), SS hold +6.9 ps; FF setup +176.0 ps,
       FF hold -9.9 ps (TNS -15.1 ps, ``g_imem[0]`` macro 3's BIST mode
       register into ``g_imem[1]`` macro 3's ``addr_in[2]``, behind the
       round's SRAM clock buffer); 35 slew misses at FF, all on two
       scan-enable nets (``wire83850``, ``wire83859``, BUFx16f on 30 and 25
       loads spread over more than 80 um, up to 377.8 ps)
   * - Touch-up round 2 (run by hand on round 1's result, 06:37 to 07:07
       UTC, 12 threads; see below)
     - 2 nets split into 8 groups; setup repair and hold repair (10 delay
       cells; RSZ-0064 on the SRAM address pins); 1 Vt swap, 36 cells new,
       moved or resized, 76 nets; routed on the first try, 0 violations
   * - Stage result, extracted (``5_eco_slack.txt``)
     - SS setup +0.4 ps (TNS 0), SS hold +6.7 ps; FF setup +176.3 ps, FF
       hold -9.9 ps (TNS -14.9 ps)
   * - Final stage, ``make build/alu_top/6_final.odb NUM_THREADS=12``
       (434 s)
     - the same slack (``6_slack.txt``); 4 slew misses in
       ``6_electrical.txt`` (``scan_out[32]`` 343.3 ps, ``scan_out[36]``,
       ``hdr_out_data[268]``, ``scan_out[21]``), no capacitance miss;
       92,577 instances without fill, cell area 66,152.1 um2, 45.1%
       utilization, SLVT 1.2%

Round 2 and the build's keys
----------------------------

Round 2 ran as ``eco_after_main`` runs a round, but from round 1's result
(a scratch driver that sources ``eco_common.tcl`` and ``eco_route.tcl``,
runs ``eco_touch_up.tcl`` with ``ECO_TOUCH_ROUND=2``, its detailed route,
the copy to ``5_eco`` and ``eco_report.tcl``), so that round 1 did not run a
third time. Round 1's code is the same in commit 42e88ba as in the run that
made its database; the files changed after that run only in round 2's
branch, one log line and comments. The main round's keys (``5_eco_main.stamp``,
``5_eco_main_grt.stamp``) and the stage's stamp were written again by hand
for the files of commit 42e88ba at 12 threads. The commit after it takes
the tile clock edits out of the main round, so the next run of the stage
makes the main round again. A ``make handoff`` started at 4
threads during round 2 began the ECO stage again (the stage's stamp had
changed); it was stopped in its main round's first route try, and its
``5_eco_main_grt.odb`` (4 threads) replaced the 12-thread one, which a
rerun with these keys does not read.

The tiles' clocks
-----------------

OpenSTA on round 1's result (SS, extracted), and the project's port-skew
check (``scripts/port_skew.tcl``) on round 1's and round 2's final
databases:

.. list-table::
   :header-rows: 1

   * - Tile
     - Pin arrival and slew, eleventh pass
     - Twelfth pass
     - Tile mean at SS, eleventh / twelfth
   * - 1
     - 582.3 ps, 195.0 ps
     - 629.3 ps, 242.8 ps (own BUFx16f at 548.3 ps, 81 ps of wire)
     - 753.4 / 802.1 ps
   * - 3
     - 553.9 ps, 121.2 ps
     - 530.5 ps, 57.3 ps
     - 719.9 / 689.0 ps
   * - 5
     - 581.7 ps, 48.9 ps
     - 570.6 ps, 121.0 ps
     - 736.4 / 735.9 ps
   * - 7
     - 575.5 ps, 12.5 ps
     - 601.4 ps, 18.9 ps
     - 721.2 / 747.7 ps

The rerouted clock nets came out on M2 and M3 (``eco_tile_clock_1_net``:
26 M3 and 25 M2 segments; ``delaynet_1_clk``: 23 and 22), while the route
stage's clock nets use M4 and up (``min_clock_layer``). Tile 1 moved 49 ps
later instead of earlier, and tile 7 26 ps later. The edits stay in the
flow, since the database is theirs; they are to be replaced.

``scripts/port_skew.tcl`` on the final database (``build/checks032b``,
2 jobs): FAIL, 3,506 tile port registers outside 41.7 ps at SS and 1,985 at
FF (eleventh pass: 1,412 and 12). At SS tile 1's inputs lie 107.3 ps after
the top registers that feed them (all 1,440 outside, and its 128 outputs),
tile 7's 70.1 ps (1,412), tile 5's 58.1 ps (526); at FF also tile 3's 45.8
ps before (86 inputs, 45 outputs) and tile 6's outputs (15).

Flat timing
-----------

``scripts/flat_timing.tcl`` on the final netlists and parasitics (8
sessions, 2 jobs):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (failing)
     - Hold (failing)
   * - func, capture, mbist at SS
     - -29.2 ps (203)
     - +6.7 ps
   * - func, capture, mbist at FF
     - +167.6 ps
     - -28.5 ps (460)
   * - shift at SS
     - met
     - +6.2 ps
   * - shift at FF
     - met
     - -53.7 ps (476)

The worst setup and func hold paths start at input ports
(``match_adata[99]``, ``hdr_in_data[541]``): the script counts the port
budgets from the register nearest the flat design's mean arrival, picked
before the parasitics are read, and that pick came out at 790.1 ps at SS
(``rd_header[659]``, 73 ps after the top registers' mean) and at 377.6 ps at
FF (a ``g_tile[3]`` register) once extracted. Sign-off reads the
parasitics first. The shift-mode hold miss is ``scan_in[7]`` into
``g_tile[1]``'s scan inputs, and func hold into and out of the tiles is
-13.5 ps (into ``g_tile[1]``) and -9.4 ps (out of ``g_tile[3]``) at FF: the
tile clocks above.

Sign-off
--------

``signoff run signoff/alu_top.toml --only slack,electrical,clocks -j 8
--out build/signoff_032`` (07:16 UTC onwards), on the final database:

- slack OPEN, 65 of 72 items: setup -0.1 ps at SS (1 of 40,110 endpoints,
  ``match_adata[99]`` into ``in_adata[99]``) in func, capture and mbist;
  hold -9.9 ps at FF (3 endpoints, TNS -14.9 ps, ``g_imem[0]`` macro 3's
  ``bist_mode`` into ``g_imem[1]`` macro 3's ``addr_in[2]``) in every mode.
  The command times the tiles by their Liberty views, not flat (its note),
  so the tile clocks above do not show in it.
- electrical OPEN, 21 of 25 items: 4 slew misses at SS in each mode
  (``scan_out[32]`` 343.3 ps, ``scan_out[36]`` 326.6 ps, and two more),
  none at TT and FF; no capacitance miss.
- clocks: not reported; the run was stopped at 08:29 UTC, 73 minutes in,
  to land (in the whole run of ``runs/031`` this check reported last,
  after 10,270 s), so the clock-pin slew and the top's port-register
  window of this database are not judged.

The issue's rows
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Tenth pass (stated before)
     - Eleventh pass (block's result)
     - Twelfth pass
   * - Setup at SS, sign-off
     - -15.3 ps, 1 endpoint
     - -92.8 ps, 89 endpoints
     - -0.1 ps, 1 endpoint
   * - Hold at FF, sign-off
     - -7.3 ps, 11 endpoints
     - -14.9 ps, 18 endpoints
     - -9.9 ps, 3 endpoints
   * - Slew misses at SS, TT, FF, sign-off
     - 2, 9, 18, worst 340.1 ps
     - 97, 106, 111, worst 379.9 ps
     - 4, 0, 0, worst 343.3 ps
   * - Clock-pin slew at TT, sign-off
     - 70.7 ps (eighth pass)
     - 89.1 ps
     - not judged (run stopped)
   * - Tile port registers outside 41.7 ps
     - 140 at SS, 241 at FF
     - 1,412 at SS, 12 at FF
     - 3,506 at SS, 1,985 at FF
   * - Flat timing, setup and hold
     - -6.1 ps, -9.6 ps
     - -92.8 ps, -14.9 ps
     - -29.2 ps, -53.7 ps (shift, FF)

The twelfth pass is ahead of the eleventh on every sign-off row that was
judged (slack and electrical) and behind it on the two project checks, which time the tiles flat:
tiles 1 and 7 are clocked late, and hold into ``g_tile[1]`` misses by 53.7
ps in shift mode. Hold that misses cannot be recovered by a slower clock,
so the eleventh pass's final database stays the block's result and the
source of the hand-off views. The tile clock edits move to
``flow/alu_top/trials/eco_tile_clock.tcl`` (run at commit 42e88ba); the
trees, roots and splits stay in the flow, which has not yet been run end to
end without the tile edits.

Still open
----------

- the tile clock pins: a change to a tile's clock in the ECO has to keep
  the route stage's layers (M4 and up) or be judged on its extraction
  before it stands;
- hold at the two SRAM address pins behind the touch-up round's SRAM clock
  buffer (-9.9 ps, RSZ-0064);
- setup -0.1 ps at one input and 4 slew misses at output ports (SS);
- the flat check's pick of the port budgets' register before the
  parasitics are read, which sign-off makes after reading them;
- the committed ECO without the tile edits, and a whole sign-off run of
  its result.

M7 of the final top (``scripts/layout_picture.tcl`` with
``PICTURE_LAYERS=M7``, ``PICTURE_RESOLUTION=1.6``,
``QT_QPA_PLATFORM=offscreen``):

.. image:: 032_top_final.png
