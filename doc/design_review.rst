.. ----------------------------------------------------------------------------
.. design_review.rst  Plan review findings and their coverage
.. ----------------------------------------------------------------------------

======================
Plan review findings
======================

1. Findings
===========

The plan was reviewed before design work against the requirements alone. Each
finding below gives the failing case, its severity, the fix taken into the
specification and the test or run that covers it. Testbench runs are named by
their plusargs (Allspice-MLSE testbench, run list). A later review of the plan
added the cases C1 to C5, which are listed in section 2.

.. table:: First review

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   R1    high      The tile's root clock gate closed at the    The gate enable covers the input beat, the  ``+test=workload`` (every symbol counted,
                   guard beat while about 30 cycles of work    segment, a drain counter up to the last     interrupt raised), four-state simulation
                   were in flight. The last symbols were not   result and the tile's reset register.       from X after reset (own check, passes)
                   checked, ``segment_done`` and the           ``segment_done`` follows the last result.
                   interrupt never came, and gated registers
                   kept their power-up state through reset.
   R2    high      A one-cycle ``clk`` pulse is missed by      ``clk`` to ``axi_clk`` carries levels held  ``+test=registers`` (commands on both
                   ``axi_clk`` in half the cases, and a        until cleared. ``axi_clk`` to ``clk``       ``axi_clk`` phases
                   one-cycle ``axi_clk`` strobe is seen        commands are toggles turned into exactly
                   twice by ``clk``.                           one pulse.
   R3    high      With ``rst_n`` alone asserted, a START      The AXI ready outputs are low while either  ``+test=reset_clk``, ``+test=reset_axi``,
                   accepted with OKAY reaches logic in reset   domain is in reset, and the ``clk`` logic   ``+test=reset_cross`` (each reset alone and
                   and is lost.                                enters reset only after they are low.       the first cycle after the reset)
                                                               Minimum ``rst_n`` length 16 cycles.
   R4    high      PRBS31Q seeds take several hundred cycles   Tiles hold ``sample_ready`` low until       record start with both patterns at the
                   of matrix squaring, but the last tile       settings, levels and first seed are         beats)
                   needed its first seed about 20 cycles       loaded. One next-seed register per tile.
                   after start.                                Start latency at most 1024 cycles.
   R5    medium    A two-symbol final segment ended while the  Minimum body of 24 beats. The reader folds  ``+test=short`` (shortest segment after a
                   previous tail was still being emitted.      shorter remainders into the last segment.   full one, fewer segments than tiles)
   R6    medium    Levels taken at each tile's own segment     Round r uses α(r) from the votes up to      ``+test=skew`` (skewed and gapped streams
                   start made results depend on stream skew,   round r-2. The broadcast carries the        against the model's α sequence)
                   and late beats of a segment were decoded    round, and a segment-start flag switches
                   with the next segment's levels.             each unit's levels.
   R7    medium    With the main cursor after c0, the last     Main cursor on c1 and one guard beat that   ``+test=precursor``
                   body symbols needed samples from beyond     is equalized from and never decided.
                   the segment.
   R8    high      An outline sized from the synthesized       Outline sized from the area after scan and  first placement (runs 3 to 6), routed
                   netlist would route at 70% to 80%.          repair, derived again from placement.       tile at 62.13% (run 7)
   R9    medium    The ``axi_clk`` tree had about 250 ps less  ``axi_clk`` insertion delay built to match  skew check, 7.3 ps on the routed top
                   insertion delay than the ``clk`` registers  the ``clk`` registers it exchanges data     (run 22), hold at FF in both modes
                   it exchanges data with, which needed about  with, within 30 ps.
                   2,000 hold buffers.
   R10   medium    With ``scan_en`` held at 1 in the flow,     The flow's SDC leaves ``scan_en`` free,     sign-off of ``shift`` at the fast corner
                   clock gates pass no edge in the timer and   the sign-off modes set it by case           at both levels (runs 21 and 22)
                   shift paths got no hold repair.             analysis.
   R11   medium    About 3,800 top flops kept clocking in      Distribution, seed, LMS and register file   idle-to-full-load power script for tile
                   idle, giving an idle ratio near 50%.        are gated on their update strobes.          (tile 5.4%, top 11.6%, run 22)
   ====  ========  ==========================================  ==========================================  ==========================================

2. Second review
================

The cases below came from a second reading of the plan. They were found by
reading, not by running. Each was carried into the specification before the
RTL was written.

.. table:: Second review

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   C1    high      A tile that pauses after its last round-0   The broadcast moves on only after every     ``+test=skew`` (one stream paused 100 cycles)
                   beat finds the round-1 levels replaced by   tile with a segment in the round has
                   round 2 and waits for ever.                 pulsed ``levels_taken``.
   C2    high      A reset of one domain alone changes a       While either domain is in reset the         ``+test=reset_axi`` and ``+test=reset_clk``
                   command toggle or its copy, which creates   ``clk`` side loads its copies from the      (odd command counts)
                   a false START or CLEAR.                     toggles and issues no pulse.
   C3    high      Top registers behind closed clock gates     Every gate is forced open during its        ``+test=reset_clk`` (idle block after a
                   see no edge during a synchronous reset,     domain's reset, and the reset distribution  record, random start state)
                   so old counts survive and tiles may not     runs on the free clock.
                   be reset.
   C4    medium    Votes of the next segment reach the top     Tiles mark their last vote with             ``+test=skew`` (skewed and gapped streams
                   before ``segment_done``, so rounds mix.     ``vote_last``, and the top keeps one sum    model's α sequence
                                                               for each of two rounds.
   C5    medium    ``rst_n`` alone resets the ``clk`` logic    AXI ready falls from the synchronizer       ``+test=reset_clk`` (writes in each edge around ``rst_n``)
                   one edge before AXI ready falls at the      output, and the ``clk`` logic enters reset
                   port, so a write is accepted and lost.      four stages later.
   ====  ========  ==========================================  ==========================================  ==========================================

3. Review of the 870 ps grade
=============================

A review of the plan for the faster grade found the three faults below. They
were mended before the layouts of the grade, and each is covered by a run.

.. table:: Review of the 870 ps grade

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   G1    high      The design files' clocks are left at 952    ``period_ns`` and ``target_ns`` of both     Sign-off's bench and power runs at the
                   ps, so sign-off's bench runs and its power  clocks in ``design.json`` and               grade (runs 44 and 45: period 0.87 ns,
                   check time the old grade, and both levels   ``designs/mlse_tile.json`` follow the mode  27.59 GSym/s)
                   fail or pass on the wrong clock.            constraints; the power script reads the
                                                               period from ``design.json``.
   G2    high      The far tiles' scan outputs take half the   The tile's ``scan_out`` pins take half the  Flat setup on the far tiles' scan outputs
                   period in the tile and half at the block's  period plus 215 ps, the top's longest scan  at the grade (own check, +13.5 ps on the
                   pins, which leaves nothing for the top's    route and the clock reference offset        adopted layout; -28.8 ps on release 1.1 at
                   route to the west edge; flat setup reads    (Allspice-MLSE specification, tile ports).  870 ps)
                   about -14 ps at 870 ps.
   G3    medium    Global-route estimates read the tile's      The offset is measured on both levels at    Offsets of 10 to 19 ps in the tile and 38
                   worst path about 30 ps worse than routed    the grade, and attempts are judged against  to 87 ps at the top (Layouts at the 870 ps
                   wires, so attempts judged there are         it; the fallback is decided on routed       grade, section 3); routed sign-off figures
                   rejected or routed for the wrong reason.    figures only.                               of runs 44 and 45
   ====  ========  ==========================================  ==========================================  ==========================================

4. Review of the spare-cell plan
================================

The plan of release 1.3, which adds spare-cell islands to both levels and
settles the two margins that release 1.2 kept, was reviewed once against
the budgets, the sign-off checks and the project's own checks. The six
faults below were mended in the plan before its layouts, and each is covered
by a run or a record.

.. table:: Review of the spare-cell plan

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   S1    high      Spare ``SDFHx1`` flops with ``SI`` tied     Spare flops take ``SE`` from ``scan_en``,   Floorplan check in record 31, and on runs
                   and kept off every chain. The floorplan     leave ``SI`` to the scan stage and are      61 and 62 in the own checks of ``make
                   check reports every ``SDFH`` flop off a     stitched like any other flop, with ``D``    signoff``, with 10 of 10 and 38 of 38
                   chain, the scan shift check's flop count    tied low. Chains stay within 300 flops.     spare flops on chains. Scan shift check
                   differs from the chains' sum, and full                                                  with the spare flops on chains, 2,405
                   scan no longer holds.                                                                   flops shifted in the tile and 35,972 in
                                                                                                           the top with its tiles (runs 61 and 62)
   S2    medium    One row of islands in the top's band        Nine more islands along each of the two     Farthest row point from an island centre
                   leaves the channel between the tile rows    strips. The rule covers every row area in   by the floorplan check, 19.68 um in the
                   and the strip below the tiles, where the    which a level places cells.                 tile and 19.79 um in the top (runs 61 and
                   top buffers the crossing wires, 100 to 200                                              62)
                   um from any island, against the rule of 20
                   um.
   S3    medium    Twelve tile islands leave about 10 um2      Ten islands in two columns of five (19.4    Utilization of 62.61% at global route, and
                   below 63% utilization, less than the 22     um at worst on the grid points). The        of 62.61% with 2,331.8 um2 of cells on the
                   um2 by which recorded layouts differ (run   tile's other cells are budgeted at about    routed tile by the floorplan check (run
                   34's area with the islands reads 63.04%),   2,334 um2 and checked at global route.      61)
                   and the outline is frozen.
   S4    medium    A hold session of the fast corner alone     The four readings of the top's port         The four-reading record (record 28). Flat
                   reads like flat timing (about -3 ps on      endpoints are recorded and each difference  hold at FF on runs 61 and 62 of +4.38 ps
                   ``s_axi_rresp[0]``) and about 15 ps below   traced. Routed hold is timed at the fast    with the tiles from their netlists and
                   sign-off, so a margin set to read as        corner alone, with the margin that keeps    +13.37 ps from their views, with 2,087
                   sign-off does would pad too little and      flat hold at least 0. The hold cells are    hold cells at the top
                   flat hold would fail. 1,771 hold cells      reported with no promised count.
                   cannot go with flat hold of at least 0
                   (record 25's two layouts give about
                   2,000).
   S5    medium    Seven of each island's cells were of        Cells of full drive (``NAND2x1``,           Router and sign-off DRC of runs 61 and 62,
                   fractional drive (``xp33``, ``xp5``),       ``NOR2x1``, ``AOI22x1``, ``OAI21x1``,       with 0 router violations and sign-off's
                   which the flow bars for pin access.         ``XOR2x2``). An island is 1.414 um2.        drc check passed at both levels
                   Abutted rows of them, with every input
                   routed to a tie, risk router DRC
                   violations, which CI and sign-off do not
                   accept.
   S6    low       ``spare_<column>_<row>_<cell>`` gives two   An index ends the name.                     The island stage at both levels (runs 61
                   cells of one island the same name, and the                                              and 62), and the floorplan check, which
                   database refuses the second instance.                                                   finds no name twice
   ====  ========  ==========================================  ==========================================  ==========================================

5. Review of the ECO 2 plan
===========================

The plan of release 1.4 adds a dropped-event flag and interrupt cause as
ECO 2, a metal-only change of the released top made with its spare cells. It
was reviewed once, by cases worked through the register file, the clocks, the
resets, scan shift and the budgets. Five faults were shown, one of them only
in part, and the plan was changed. Each fault is covered by a check of the
edited top, named below.

.. table:: Review of the ECO 2 plan

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   E1    high      The new paths captured by ``axi_clk``       Hold delay comes from spare ``INVx2``       Hold at FF in the sign-off of the edited
                   (the hold loop of ``IRQ_ENABLE[1]``, its    pairs, ``BUFx2`` and ``XOR2x2`` with one    top (``signoff/mlse_top_eco.toml``), and
                   write data, its term of ``irq``) are short  input tied, in islands within reach, and    flat hold with the tile on the edited top
                   at FF against 60 ps of hold uncertainty     counts in the spare-cell budget. Hold at    (record 35)
                   and the flop's hold time. The release met   FF is timed on the edited database before
                   such paths with hold cells, and a           its routing is written.
                   metal-only change can add none.
   E2    high      Each new read term enters through a new     The ECO stage reports the release's setup   The ECO stage's tap report (record 35),
                   gate in series in front of                  slack at SS on every net that it taps or    and setup at SS in the sign-off of the
                   ``s_axi_rdata[2]`` or ``[1]``, whose delay  breaks, and uses a point only where that    edited top
                   and detour to an island fall on paths with  slack covers the added gate and wire. The
                   little setup margin at SS, and a tap loads  thin AXI input paths are never tapped or
                   internal nets such as the write enable of   broken.
                   ``IRQ_ENABLE``. Leaving the port nets
                   unloaded does not guard this.
   E3    medium    DROPPED as an OR of the 32 counter bits     DROPPED is one spare flop, set when the     ``+test=events`` of the patched
                   takes 31 two-input gates from several       registered per-cycle drop count is not 0    testbench, which reads ``STATUS`` on the
                   islands and loads every counter bit. The    and cleared with the counter. The 32-bit    first ``axi_clk`` edge after a drop, and
                   review also read the flop as one cycle      OR is not used.                             equivalence of the edited top
                   late, which does not hold, because it
                   samples the per-cycle count on the edge on
                   which the counter adds it.
   E4    medium    The reclocked flop stays on its ``clk``     The flop leaves its ``clk`` chain, whose    The scan shift simulation on the edited
                   chain, which then crosses into              neighbours are joined by a wire, and is     top, and the floorplan check's scan chain
                   ``axi_clk``. Chains never cross a clock     stitched by wires into the ``axi_clk``      figures on it (one clock domain a chain,
                   domain, so the floorplan check's chain      chain, within 300 flops. Shift hold of the  at most 300 flops), with shift-mode hold
                   figures fail, and the stitch into its       new stitches is counted in the spare        in its sign-off
                   ``SI`` needs 60 ps of hold where it was     delay.
                   repaired against 8 ps.
   E5    medium    The floorplan check holds every spare gate  The ECO stage writes the list of the spare  The floorplan check on the edited top,
                   input tied and every output open, so on     cells that it used. The check exempts       seen to fail on a used cell left off the
                   the edited top it fails on every spare      those, holds all others as before, and      list (record 35)
                   cell used, and points near the register     reports the reach of the unused islands
                   file lose their only spare flop within 20   with the points that lost a spare flop.
                   um.
   ====  ========  ==========================================  ==========================================  ==========================================

6. Review of the revision B plan
================================

The plan of release 2.0 takes ECO 2 into the RTL, rebuilds the top with a
full set of spare cells, gates the far spare flops' clock and adds spare
flops on ``axi_clk`` by the register file. It was reviewed once, by cases
worked through the clock gates in both modes, the reach of each clock's
flops and the tile's free-clock logic. Three faults were shown, and the plan
was changed. Each is covered by the check or note named below, with the runs
of record 38.

.. table:: Review of the revision B plan

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   B1    high      Each far gate's enable tied low by a        The gate's enable is the column's copy of   Sign-off of the top in both modes (its
                   ``TIELOx1`` with ``scan_en`` at 0 in        the ``clk`` reset, a real signal: open      clock and constraint checks), ``make
                   functional mode: a timer that takes the     during reset, shut otherwise, with          far-gates`` (every far flop clocked, the
                   tie as a constant stops the clock at the    ``scan_en`` as test enable. A later change  enables and the far scan inputs timed at
                   six gates, so the 18 far flops become       drives the enable with the reset OR its     SS and FF in func and shift), the scan
                   unclocked registers with unconstrained      own enable.                                 shift simulation, and the spare cost of
                   scan inputs, and their stitches get no                                                  the idle ratio with the far trees quiet
                   shift hold repair in the flow.                                                          (``power_ratio.py --spare-cost``), run
                                                                                                           92
   B2    medium    Moving the flop of the two band islands     Every band island keeps its ``clk`` flop,   The floorplan check's reach per clock on
                   nearest ``u_regs`` to ``axi_clk`` leaves    and the two islands nearest the register    the revision B top, seen to fail on the
                   band around the register file with no       file each take one more flop on             top of release 1.3, which has no
                   ``clk`` spare flop within 20 um, while a    ``axi_clk``. Reach is held per clock: row   ``axi_clk`` flop
                   reach target that counts a flop of either   points to a ``clk`` flop, register-file
                   clock still passes.                         cells to an ``axi_clk`` flop.               (run 92). The register file's reach
                                                                                                           misses and stands on the pending list
   B3    low       Every tile spare flop sits behind the       The tile is not rebuilt. The integration    Release 2.0: the integration notes
                   root gate, shut while a tile loads its      notes state that the tile's free-clock      (section 12.5), no run. Release 2.1: the
                   settings at record start, so a fix there    logic has no spare flop, and the next tile  ten free-clock flops of run 108, held by
                   that needs one register gets a flop that    layout takes the flop of the islands        the floorplan check (section 7, D2 and D3)
                   sees no edge, while the reach target        nearest its pin areas from the free clock.
                   counts it as present.
   ====  ========  ==========================================  ==========================================  ==========================================

7. Review of the release 2.1 plan
=================================

The plan of release 2.1 lays out both levels again with spare flops of
their own, a margin for the tile view's minimum period and a routed hold
repair that keeps setup. It was reviewed once, by the cases below. Each is
covered by the check, report or run named, with the runs of records 40 and
41.

.. table:: Review of the release 2.1 plan

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   D1    high      Routed hold repaired in a session of both   Hold stays judged at FF alone. After it, a  The routed repair's take-back report on
                   corners reads the AXI outputs 10 to 14 ps   setup check at SS takes back each hold      run 88's case (run 95: SS setup -21.26 ps
                   above the fast corner alone, so an end      cell that took an end under the setup       after hold repair, -0.64 ps after the
                   repaired there to its margin reads about    margin, and repairs that end with delay     take-back), the stage's failure on a bad
                   -12 ps flat while sign-off still passes.    cells at its own input pin; an end that no  input (record 40), and flat hold of the
                                                               branch repairs is listed.                   release top with netlists and views
                                                                                                           (+4.22 and +13.95 ps, run 109)
   D2    medium    Ten more flops and a setup margin by        Only the flops that the cover needs, the    Tile utilization at global route and
                   upsizing take the tile from 62.61% past     margin by SLVT swaps and no upsizing, each  routed (floorplan check, 62.71% and
                   63% at the top of the spread of this RTL's  free-clock flop stitched between free       62.71%, run 108); the tile's hold cells by
                   layouts.                                    registers of its own leaf.                  stage (21, 5 and 0) and the flops' scan
                                                                                                           neighbours (record 41)
   D3    medium    A flop at an island's end cannot reach the  Flops on sites of their own, chosen by a    The floorplan check's reach per clock on
                   corners of the tile's north pin area, and   greedy cover of the placed cells that they  both levels' routed DEF (tile free-clock
                   two island-end flops cannot reach the       serve within 16 um; reach measured to each  cells 14.20 um, row points 19.28 um;
                   register file.                              flop's site on the routed DEF.              ``u_regs`` 18.04 um; runs 108 and 109),
                                                                                                           seen to fail on release 2.0's layouts
                                                                                                           (20.30 um, no free-clock flop, 134.19 um)
   D4    low       The cover of the register file needs more   The cover's flops are costed with their     The power script's spare cost of the top
                   flops, and clock cells to reach them, than  clock cells; if they do not fit, they       with and without the spare cells: 0.55
                   the 0.14 points of spare cost left.         stand behind one gate on the ``axi_clk``    points ungated (run 99), 0.35 points
                                                               reset copy.                                 behind the gate (run 109)
   ====  ========  ==========================================  ==========================================  ==========================================


8. Review of the release 2.2 plan
=================================

The plan of release 2.2 recovers the top's hold cells at their causes,
with the tile of release 2.1. It was reviewed once, by the cases below.
Each is covered by the check, report or run named, with the runs of
records 43 and 44.

.. table:: Review of the release 2.2 plan

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   E1    high      With the tile frozen at run 108, the        The target is the top's own sustained       Sign-off's power by instance on the
                   block's power cannot return to release      power at TT below release 2.1's 7.62 mW;    release top: the top's own 7.60 mW against
                   2.0's 157.96 mW by recovering hold cells,   the block is held to the 165.6 mW limit.    7.62 (release 2.1) and 7.45 mW (release
                   so a block target would be missed by the                                                2.0); the block 158.52 mW (run 117,
                   job it is set for.                                                                      record 44)
   E2    medium    A 2 ps routed margin on every end leaves    Input ports keep 3 ps, registers behind     Sign-off hold (+2.15 ps) and flat hold at
                   an AXI input padded to 2 ps, routed and     tile outputs 4 ps, register-to-register     FF with netlists and views (+2.24 ps);
                   read against another candidate reference    ends 2 ps.                                  AXI inputs at least +5.80 ps against every
                   below 0 at FF in flat timing.                                                           candidate, stream inputs into the tiles
                                                                                                           +7.09 ps flat (run 117, record 44)
   E3    medium    A spare flop among the candidate            The constraints' lookup takes the AXI       The AXI readings against every port
                   reference registers of the AXI budgets      reference from the AXI port registers       register within 1 ps of the mean (runs
                   shares little of the AXI outputs' clock     alone; the AXI output margin covers the     111 and 117, record 43), the script's stop
                   path, and an output padded against another  spread of their readings across the         on a spare-flop reference (record 43), and
                   reference can read negative against it.     candidates (16.1 ps).                       the AXI outputs' least hold, +15.39 ps
                                                                                                           against any candidate (run 117)
   E4    medium    Applying each change alone to release 2.0   Each change is also removed alone from      The trace record with arrivals at FF and
                   cannot reproduce the register file moved    release 2.1, and the tile views with the    hold cells at global route by unit after
                   by the cover, so the trace may find no      cover that they give are one step.          each step (runs 112 to 114, record 43)
                   cause.
   ====  ========  ==========================================  ==========================================  ==========================================

9. Review of the release 2.3 plan
=================================

The plan of release 2.3 gates each scan output of the top with ``scan_en``
behind the clock tree, so that the scan outputs are constant in ``func`` and
timed in ``shift`` alone. It was reviewed once, by the cases below. Each is
covered by the check, report or run named, with the runs of records 46 to
48.

.. table:: Review of the release 2.3 plan

   ====  ========  ==========================================  ==========================================  ==========================================
   ID    Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==========================================
   F1    high      Scan output gates inserted when the chains  The gates go in behind the clock tree       CI's floorplan check on the gate step's
                   are stitched stop the clock tree step's     step's reorder, in a step of their own      DEF (172 of 172 gated, none off the
                   reorder, whose chain walk follows only      (``4_2_scan_gate``). The reorder's chain    routes), seen to fail with one gate
                   ``SI`` pins and buffers, so the walk stops  walk and tail search, the floorplan check   missing (171 of 172), one bypassed and one
                   at the gate and the top flow ends at the    and the scan shift check pass a two-input   whose other input is not ``scan_en``; the
                   clock tree. A walk taught to pass the gate  gate whose other input comes from           scan shift check's assertion of every scan
                   without its tail search links the new last  ``scan_en`` through buffers. The floorplan  output at 0 while ``scan_en`` is low (172
                   flop straight to the port buffer and        check counts exactly one gate on each       of 172 over 200 cycles), seen to fail with
                   bypasses the gate on the top's 28 chains,   chain, between its end and its port.        one gate removed (171 of 172); bad cases
                   and the floorplan check, which passed                                                   from ``tests/scan_gate_cases.py`` (record
                   one-input repeaters alone, fails on every                                               48); the reorder run again on the gated
                   chain.                                                                                  top, 172 of 172 gates kept, where release
                                                                                                           2.2's reorder stops ("chain 144 meets 0
                                                                                                           scan inputs after 257 flops") and a walk
                                                                                                           without the tail search bypasses the gates
                                                                                                           of the top's chains (run 128)
   F2    medium    Gates inserted before placement move cells  Late insertion keeps every stage up to the  The chain order comparison
                   before the tree is built, so the clock      clock tree release 2.2's, and each chain's  (``scripts/chain_order.py``): 172 of 172
                   tree database is no longer release 2.2's    whole order is compared with release        chains in release 2.2's order (run 127
                   and the walk's choice of the nearest        2.2's.                                      against run 122); the databases and DEFs
                   branch can change the order of the top's                                                of ``3_place`` and ``4_1_clock_tree`` byte
                   chains. The scan shift check compares                                                   for byte release 2.2's (run 127)
                   latencies only with the run's own chain
                   list, so a new order passes unseen while
                   the integration notes say that patterns
                   still fit.
   F3    medium    The plan took the 1.119 mW of the whole     Every scan output route is measured on      The route power measurement: 0.0287 mW at
                   ``rebuffer`` class as the power of the far  release 2.2's layout first, by a net trace  sign-off, 0.0146 mW of it internal and
                   scan output buffers, although the class     from chain end to port. The target is a     switching (run 123, record 46); sign-off's
                   drew 0.907 mW in release 2.1, before the    fall of at least its switching and          instance power of the release top, 7.376
                   global route step's 985 buffers came. The   internal power less the gates' own, and at  mW against 7.595 mW (run 129); the power
                   top's target of 7.30 mW and its expected    most 7.39 mW in any case. The expected      script's idle ratio, 12.67% against 13.29%
                   idle ratio of about 14% therefore rested    idle ratio is derived from the measured     expected, and spare cost, 0.37 points (run
                   on route power that had not been measured.  figure.                                     129)
   F4    low       With the gate, the first unload bit is      The worst delay from ``scan_en`` to any     The scan unload delay
                   launched by ``scan_en`` rising, along a     scan output is measured at SS on the final  (``scripts/scan_unload_delay.tcl``):
                   path from the west pin to a far tile's      layout and given in the integration notes   938.93 ps at ``scan_out[169]`` (run 129);
                   gate and back. Both sign-off modes hold     as the time that the tester waits before    the integration notes' wait of at least 1
                   ``scan_en`` constant and the flow's         it strobes.                                 ns (Allspice-MLSE integration notes,
                   exception cuts the path, so it is timed                                                 section 7.3)
                   nowhere, and the tester is told only to
                   strobe after ``scan_en`` rises.
   ====  ========  ==========================================  ==========================================  ==========================================
