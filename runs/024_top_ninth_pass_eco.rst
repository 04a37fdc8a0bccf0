Top: ninth pass, the ECO stage rewritten for sign-off's misses
==============================================================

The ninth pass reruns only the top's ECO and final stages, on the eighth
pass's routed database (``runs/022``), with the ECO of commit ca70f71 and
8 threads (``flow/common/eco.tcl`` with ``BUILD_DIR`` set to a folder of
its own, 4,404 s; final stage 373 s). The changes answer the whole
sign-off run of ``runs/023`` item by item:

.. list-table::
   :header-rows: 1

   * - Sign-off miss (runs/023)
     - ECO step (flow/alu_top/eco.tcl)
   * - 95 slew misses, 64 on one select net
     - ``repair_design`` with 10% margins, first of all changes
   * - 3 register clock pins over 60 ps at TT
     - ``eco_clock_pin_slew``: a larger leaf buffer, or a buffer of the
       register's own
   * - ``spine_enable`` 59.6 ps early; the flow's wider count up to
       +72.6 ps
     - ``eco_balance_port_registers``: a lone register on an upper net onto
       the nearest leaf, then the Vt flavour and size of the clock buffers
       above registers outside 34 ps, judged on the extraction
   * - VSS 1.88% at two stacked BUFx12
     - the global-route copy moves one M7 strap pitch along its row
   * - shift-mode hold on the reset pins, BIST-mode hold on ``mbist_start``
     - ``eco_modes.tcl``: those inputs' hold as the test modes time it,
       repaired after the function-mode hold
   * - setup -22.6 ps behind two HB4xp67 with 65 ps of hold left
     - delay cells made smaller once more after hold repair

ECO figures (flow, OpenSTA on the stage's parasitics unless marked)
-------------------------------------------------------------------

.. code-block:: text

   repair_design      109 slew violations, 99 buffers in 107 nets, 25 resized
   clock-pin slew     8 changes (4 leaf buffers one size larger, 4 own buffers)
   port registers     round 0: 444 late, 40 early beyond 34 ps (+73.9 ps worst)
                      round 2: 89 late (+39.8 ps); flow window 41.4 ps at SS
   clock buffers      71 changes, 9 strong buffers moved off a shared rail
   hold repair        817 endpoints, 373 delay cells; test-mode inputs 4 cells
   reroute            915 cells new, moved or resized, 1,765 nets, 10 router
                      passes (27.7 min) to 0 violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Extracted, final database
     - Eighth pass (runs/022)
     - Ninth pass
   * - Setup, SS
     - -22.9 ps (TNS -0.17 ns)
     - -87.7 ps (TNS -0.27 ns)
   * - Hold, FF
     - -1.9 ps
     - -20.8 ps (TNS -0.33 ns)
   * - Port window, SS and FF (flow's count)
     - 72.6 and 60.8 ps
     - 39.8 and 41.0 ps
   * - Instances without fill, utilization, SLVT
     - 91,823, 45.1%, 1.4%
     - 91,913, 45.1%, 1.4%

Partial sign-off run
--------------------

``signoff run signoff/alu_top.toml -j 6 --only slack,clocks,electrical,ir``
on this final database, started 23:30 UTC, without ``--record``. Slack
and electrical reported after 51 minutes; clocks and ir had not reported
when the session had to land, so they are not judged for this pass.

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.037032 ns, staging[1064] to group_word[136];
                     26 of 40110 endpoints miss
                     output_setup/func/SS: -0.086705 ns, hdr_out_data[725]
                     hold/func/FF: -0.020798 ns, capture_word[4] to staging[136]/SI;
                     53 miss (TT -1.8 ps, 4 miss)
                     hold/shift/SS: -0.036286 ns, scan_in[39] to g_tile[3].clk_en/SI;
                     5 miss (FF -22.9 ps, 58 miss, scan_in[40] to g_column[1].header[28]/SI)
   OPEN  electrical  slew/func/SS: 53 pins over, worst hdr_out_data[760]/SE 0.3801 ns;
                     capacitance/func/TT and FF: 1 pin, wire83996/Y 23.2 fF (at most 23.04)

Against the eighth pass (``runs/023``): the reset pins are no longer
among the shift mode's ten worst hold paths, the BIST mode meets hold, and
the select net's 64 slew misses are gone. What is left of the slew misses is
``scan_en`` at the output bank's scan inputs (SE), which ``repair_design``
did not mend although the flow's own mode times that net. The new misses
are the HB1xp67 repeaters (setup), the staging registers' hold, and
shift-mode hold from ``scan_in`` ports into registers whose clock the stage
made later (``g_tile[3].clk_en`` got a clock buffer of its own): the flow's
own mode gives the scan inputs no hold relation, so no repair saw them.

What went wrong, and the fixes after this run
---------------------------------------------

- ``repair_design`` used HB1xp67 delay cells as repeaters (``wire84025``,
  ``wire84024``: 116.7 and 141.9 ps each at SS), since the ECO frees the
  delay cells for hold repair. ``hdr_out_data[725]`` lost 87.7 ps of setup
  through two of them, and ``staging[1064]`` into ``group_word[136]`` 37.0
  ps. The stage now keeps the delay cells from ``repair_design``.
- Hold into the staging registers missed by up to 20.8 ps at FF after the
  reroute (``capture_word`` into ``staging``), where the stage's own
  estimate had +5.0 ps. The stage judges hold on the clock wires from
  before its clock changes; the likely cause is those changes, nine buffer
  moves among them, three of them beside the staging gate's buffers. This
  was not traced further. The stage now moves only strong clock buffers
  that touch on one rail, the single case that the IR run showed.
- The Vt swaps after legalization made one cell larger; it happened to
  fit, but they now run ahead of legalization.
- The clock-pin step made ``clkbuf_3_2_1_clk_regs`` one size larger for
  ``g_tile[1].clk_en`` alone, at the end of a long wire; a pin alone over
  the limit now gets its own buffer.
- The first try of the test-mode hold step gave the reset pins' arrival
  their reference register's clock latency, so their one-period bound
  counted it too (setup -649.0 ps at SS): setup from those pins is left out
  of the ECO session after that step. Sign-off reads the constraints afresh.

A run of the ECO of commit 573ebcf, which carries these fixes, was in its
detailed route when the session landed; no figure of it is in this record.
Next: give the scan inputs their shift-mode hold in the ECO as the reset
pins have theirs, and find why ``repair_design`` leaves ``scan_en`` at the
output bank at 380 ps.
