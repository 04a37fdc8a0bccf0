Tenth pass: sign-off run and project scripts on the final database of runs/026
==============================================================================

``signoff run signoff/alu_top.toml -j 6 --record`` on the final database,
GDS and netlist of ``runs/026`` (ECO of commit 7a55ea7), from a separate
checkout of commit 9e3dce4 whose build folder held copies of those files
and of the tile's, so that the next ECO run could write the main build
folder meanwhile. It ran from 18:58 to 22:39 UTC, when it was stopped:
it had judged every check but ``clocks``, ``levels`` and ``record``, and
its clock checks were timing one mode and corner at a time (17 minutes
each) while the machine also ran the ECO of ``runs/028`` and that
database's own sign-off run. So this run gives no verdict and wrote no
figures to ``runs/signoff.csv``. ``scripts/flat_timing.tcl`` and
``scripts/port_skew.tcl`` ran on the same database's netlist and SPEF
(copies), with the tile's final netlist and SPEF. Timing into and out of
the SRAMs rests on the macro's typical-only model, and those figures are
estimates, as are power and IR drop.

Sign-off run (stopped before its clock checks)
----------------------------------------------

.. code-block:: text

   PASS  lock, size, design, coverage, structure, bench, equiv, gatesim,
         rtl, placement, mutants (one survivor, as before), grid, lvs,
         power, macros, crossings, drc, parasitics, corners, routing
   N/A   frozen, rebuilt, antenna
   OPEN  electrical   13 of 25 items passed
         slew/SS: 2 pins over, hdr_out_data[12] 323.5 ps, scan_out[35] 320.2 ps (at most 320)
         slew/TT: 9 pins over, hdr_out_data[760] SE 324.9 ps
         slew/FF: 18 pins over, hdr_out_data[760] SE 341.6 ps (each mode alike)
   OPEN  slack        64 of 72 items passed
         setup/func/SS: -72.5 ps, g_imem[0].u_imem.g_macro[2].u_sram.bist_mode
           to g_imem[1].u_imem.g_macro[2] wd_in[37]; 39 of 40,110 endpoints
         hold/func/FF: -25.1 ps, the same register to g_imem[0].u_imem.g_macro[2]
           wd_in[136]; 42 of 40,106 endpoints (capture, mbist and shift at FF alike)
         hold/shift/SS: -1.0 ps, scan_in[42] to g_tile[5].clk_en SI (1 endpoint)
   FAIL  ir           2 of 3 items passed: the drop passes on both rails, and
         only "nothing fails under the pending row alu_top:ir: remove the row"
         fails; VDD 1.57% (11.0 mV), VSS 1.70% (11.9 mV) against 1.8%
   not reached: clocks, levels, record

The IR drop passes on this pass: the eighth pass's VSS spot (1.88%, two
BUFx12 clock buffers on one rail segment, ``runs/023``) is gone since the
ECO moves one of two abutting strong clock buffers a strap pitch along
its row. The slack and slew misses are those of ``runs/026``'s partial
run.

Project scripts on the same database
------------------------------------

``scripts/flat_timing.tcl`` (8 sessions, 965 s, two at a time): the
top's netlist with each tile bound to the tile's netlist, and each copy's
SPEF.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (failing endpoints)
     - Hold (failing endpoints)
   * - func, capture, mbist at SS
     - -72.7 ps (37 to 38)
     - +8.3 ps
   * - func, capture, mbist at FF
     - +185.4 ps
     - -25.0 ps (54)
   * - shift at SS
     - +8.28 ns
     - -8.5 ps (2; ``scan_in[42]`` into ``g_tile[5].clk_en``)
   * - shift at FF
     - +8.69 ns
     - -25.0 ps (55)

Across the tile boundary the worst are hold out of the tiles -2.0 ps at FF
(``g_tile[4]`` ``out_result[41]`` into ``co_result[553]``) and shift-mode
hold into the tiles -7.7 ps at FF (``scan_in[14]`` into
``g_tile[3].u_tile/cont_t1[400]`` SI); setup into the tiles has 98.1 ps
at SS and out of them 292.4 ps.

``scripts/port_skew.tcl`` (func): the tiles' insertion delay lies from
716.3 ps (``g_tile[4]``) to 758.3 ps (``g_tile[0]``) at SS against the top
registers' mean of 750.6 ps. 142 tile port registers at SS and 248 at FF
lie outside 41.7 ps of the top registers that feed them or take their
results: at SS 95 inputs of ``g_tile[2]`` and 25 and 22 outputs of
``g_tile[4]`` and ``g_tile[5]``; at FF 50 and 105 inputs of ``g_tile[2]``
and ``g_tile[4]`` and 93 outputs of ``g_tile[4]``, worst -54.6 ps
(``g_tile[4]`` ``out_result[83]``). The
third pass had 4,623 outside (``runs/014``).
