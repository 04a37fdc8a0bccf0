Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the two levels and the corners, the clock
and power plans, and the design's own hazards. A second review of the plan
added four cases (S1 to S4). Each row names the bench run (``+test=NAME`` of
``tb/alu_top_tb.sv``) or the flow run that covers it. Runs marked open have
not been made yet and are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One header, then idle: the input bank gated by ``hdr_in_valid`` keeps
       its valid bit at 1, so the header repeats at ``hdr_out`` forever and a
       reset during idle gets no edge.
     - serious
     - Valid pipeline, tile enables, command and BIST control and every
       register with a reset are on the free-running branch; only data banks
       are gated.
     - ``gaps`` (one header, then idle, ``hdr_out_valid`` high for exactly
       one cycle); ``reset_core`` (reset during idle); ``idle`` (power run)
   * - 2
     - A commit during idle finds its free cycle, but the macros get no
       clock edge, so the write is lost; BIST without headers never clocks
       the macros.
     - serious
     - One gate for each memory at register-tree latency, enabled by a
       header read, a command grant or ``mbist_mode``.
     - ``commit`` (commit during idle, then a hitting header runs the new
       word); ``mbist`` (BIST with no traffic)
   * - 3
     - A header after three or more idle cycles raises the tile's
       ``clk_en`` one cycle late, and the collect stage takes the previous
       header's results.
     - serious
     - The tile enable register is fed with the valids of stages 2, 3 and 4.
     - ``gaps`` (gaps of 0 to 5 cycles and a long idle, each header checked
       against the model)
   * - 4
     - ``hdr_in_valid`` reaches a gate at the spine's centre and the gated
       clock runs back to the west bank: slack between -52 and +85 ps.
     - serious
     - The input bank's gate sits beside the bank at the west end and takes
       ``hdr_in_valid`` straight from the pin.
     - ``gaps`` (first header after a long idle); placed timing of every gate
       enable in ``func`` and ``capture`` (``runs/``, top placement)
   * - 5
     - Traffic that hits a table in every cycle starves a commit, and every
       later staging write is refused.
     - serious
     - A command is posted and waits for the first free cycle; ``STATUS``
       shows it pending and an abort cancels it.
     - ``commit`` (commit under hits in every cycle stays pending until
       aborted; commit in a one-cycle gap, no torn word)
   * - 6
     - On a 520 x 270 um die the north-east corner is 105 um from its
       nearest VDD bumps (about 2.4% drop for the top alone), and the drop
       along the tile's M6 between M7 straps is unmeasured.
     - serious
     - The outline is a whole number of bump pitches, M7 straps over the
       tiles at most 20 um apart for each net, the tile's IR run fed at the
       M7 landing points.
     - floorplan script (outline check); ``ir`` at both levels: open
   * - 7
     - ``mbist_start`` into a ``clk`` register misses by about 150 ps,
       ``mbist_done`` misses its output budget by 72 ps, and read-back into
       an ``axi_clk`` register misses the one cycle in which the word is
       valid.
     - moderate
     - Every AXI and BIST pin is registered on ``axi_clk`` at the south edge;
       staging and read-back capture are on ``clk``; levels to ``axi_clk``
       are held two ``clk`` cycles.
     - ``registers`` and ``commit`` (read-back under traffic); placed timing
       of the AXI and BIST ports in ``func`` and ``mbist`` (``runs/``)
   * - 8
     - An AXI reset alone clears a pending flag kept in the AXI domain while
       the core keeps the request, and the next staging write tears the word.
     - moderate
     - One pending state in the core domain, cleared by either synchronized
       reset; readies low while either domain is in reset.
     - ``reset_core`` and ``reset_axi`` (each reset alone with a commit
       pending, then a staging write and a commit in the first cycle after it)
   * - 9
     - In ``mbist`` mode a hitting header merges March data (all ones gives
       select 63), a pending commit corrupts the test, and after BIST every
       word is the March background.
     - moderate
     - The merge gives no-ops in ``mbist`` mode, commands are refused, the
       all-zero slot is the no-op, unused select codes read zero, and the
       table enables hold hits off.
     - ``mbist`` (header and commit in ``mbist`` mode; header after BIST)
   * - 10
     - About 2,100 signals cross the spine between columns 2 and 3, not
       1,800.
     - moderate
     - The spine is sized for 2,100 horizontal signals.
     - global-route congestion of the top at its first placement (``runs/``)
   * - S1
     - A die 11 bump pitches wide makes stage 1's bump (0, 0) a VSS bump of
       the package, under the block's VDD straps, so every second abutted
       stage has its supplies reversed; single-copy LVS and IR runs pass.
     - serious
     - The width and height are even numbers of bump pitches (600 x 300 um),
       the floorplan script fails otherwise, and the integration notes state
       the origin parity.
     - floorplan script of the top (fails on an odd count)
   * - S2
     - With a 126 um column pitch and M7 straps every 20 um, the straps land
       at other offsets in each column; one column leaves 19 um of M6 fed from
       one end, 3.6 times the drop that a tile run fed at column 0's points
       sees.
     - serious
     - The column pitch is a whole multiple of the M7 strap pitch, so the
       straps land at the same offsets in every tile, with a strap of each net
       near both tile ends; the tile's IR run is fed at exactly those offsets.
     - top floorplan (offsets written for the tile run); tile ``ir``: open
   * - S3
     - ``rst_n`` alone during AXI traffic: the core enters reset one edge
       before the AXI slave sees it, so a write accepted at that edge is
       discarded and gets no response or a false OKAY.
     - serious
     - The synchronized core reset first blocks the AXI slave, and the core
       is reset eleven ``clk`` cycles later, when every accepted access has its
       response in the AXI domain.
     - ``reset_core`` (resets at several phases of continuous AXI traffic,
       every accepted access answered)
   * - S4
     - Table 0 is loaded and enabled, BIST runs, and afterwards every header
       that hits table 0 runs the March background until software has
       reloaded 64 words.
     - moderate
     - Both enable bits are cleared when ``mbist`` mode is entered and held
       clear until it ends; hits are qualified once, in stage 1.
     - ``mbist`` (header after BIST with the tables enabled before it)
   * - N1
     - The eight tiles are one hardened block with no index pin, so a select
       code cannot name an absolute container.
     - note
     - Select codes are relative to the tile's first container, and the top
       wires each tile's window rotated to its position.
     - ``random`` and ``selects`` (every select region in every tile)
