.. ----------------------------------------------------------------------------
.. README.rst  Metal-only ECOs on the released top
.. ----------------------------------------------------------------------------

===========================
Allspice-MLSE ECOs
===========================

1. Method
=========

An ECO of a released layout leaves the RTL, the testbench, the layout
scripts and the release's databases as they are, so that ``make`` still
rebuilds the release. The ECO is kept here as patches to copies of the RTL
and of the benches, and as a scripted stage on the released routed top. The
steps that make runs are listed below.

   ==========================  ==================================================================
   Target                      What it does
   ==========================  ==================================================================
   ``eco-source``              copies ``rtl/``, ``tb/`` and the counter-limit bench to
                               ``build/eco/source`` and applies every ``eco/*.patch`` with
                               ``patch -p1``
   ``synth-top-eco``           synthesizes the patched top. The netlist is never placed. It is
                               the reference of the edited layout's equivalence proof and its
                               sign-off
   ``eco-top``                 runs ``flow/eco_top.tcl`` on the released top's routed database,
                               then the release's final step and GDS writer, under
                               ``build/eco/mlse_top``
   ``equiv-top-eco``           proves the edited top's netlist equal to the patched RTL
   ``eco-checks``              the project's own checks on the edited top
   ``eco-views``               the edited top's hand-off views
   ==========================  ==================================================================

The edited top has a sign-off configuration of its own,
``signoff/mlse_top_eco.toml``, with the release's settings and limits, the
patched design and bench, and a ``[frozen]`` table that holds the edited
layout to the released one.

2. ECO 2: dropped-event status and interrupt (release 1.4)
==========================================================

2.1 Change
----------

``STATUS[2]`` (DROPPED) is 1 while the live ``DROPS`` counter is not 0, and
``IRQ_ENABLE[1]`` adds DROPPED as a cause of ``irq`` (the interface
description's section 3.4). ``rtl_dropped.patch`` adds a register
``dropped`` to ``top_count`` and ``irq_enable_dropped`` to ``top_regs``, the
two read terms and the irq term. It describes exactly the logic that the
spare cells build.

2.2 Stage
---------

``flow/eco_top.tcl`` finds every point of the change from the released
netlist by its structure, starting at named registers, and the spare cells
by their names and places. It runs in sessions of its own.

   ==========  ========================================================================
   Session     What it does
   ==========  ========================================================================
   taps        setup slack at SS, with the sign-off's functional constraints, on every
               net that the change taps or breaks; the stage stops where the slack does
               not cover the delay added there, or where the net feeds a gate of an AXI
               input path within 50 ps of the clock
   edit        cuts the ties of the spare cells it uses, wires the new logic, moves the
               one spare flop's clock pin to a leaf of the settings clock, takes that
               flop out of its ``clk`` chain and into the ``axi_clk`` chain, and routes
               the changed nets incrementally
   hold_func,  hold at FF on the edited and extracted database, in each mode, at every
   hold_shift  end of a new path into an ``axi_clk`` register and every new scan stitch
   setup       setup at SS on the edited database at every point
   ==========  ========================================================================

The edited database becomes the stage's output only once all four have
passed. The stage writes ``eco_spare_used.tsv`` (each spare cell used and
what it became), ``eco_taps.tsv`` and ``eco_taps_edited.tsv`` (release and
edited slack at every point), ``eco_hold_func.tsv`` and
``eco_hold_shift.tsv``, and the edited chain list ``scan_chains.tsv``.

3. Testbench patch
==================

``tb_dropped.patch`` patches a copy of the block testbench. The sign-off
takes twelve bench runs at most, so the patched ``+test=events`` runs the
checks of ECO 2 after the release's own, on records of the ``overflow``
case with ``event_ready`` held low, and ``+test=dropped`` runs the same
checks alone for work on the bench. ``bench_runs.txt`` lists runs that the
design file generator would append to the release's runs in
``designs/mlse_top_eco.json``; it names none. The release's twelve runs
pass unchanged on the patched RTL, since they read ``STATUS`` bits [1:0]
and ``IRQ_ENABLE`` bit 0 alone. The checks are listed below.

   =================  ======================================================================
   Part               Checks
   =================  ======================================================================
   Register fields    ``IRQ_ENABLE`` reads back bits [1:0] for 0 to 3 and for all ones. A
                      write without byte lane 0 leaves both bits, lane 0 writes both, and
                      writing ``STATUS`` bit 2 does nothing. ``irq`` is 0 with
                      ``IRQ_ENABLE`` at 3 while neither DONE nor DROPPED is set.
   First drop         Records aim one access at each of six offsets after the first beat,
                      at both phases of ``axi_clk``: a ``STATUS`` read where the cycle ends
                      on an ``axi_clk`` edge, a SNAPSHOT three cycles earlier where it does
                      not. The snapshots find the edge on which ``DROPS`` first counts.
                      DROPPED must read 1 at the first ``axi_clk`` edge after it and 0 at
                      the edge before, and ``irq`` (``IRQ_ENABLE`` at 2) must rise exactly
                      then.
   CLEAR and a drop   CLEAR is aimed at eight cycles around the last drop. The first CLEAR
                      that leaves ``DROPS`` at 0, where one a cycle earlier left a count,
                      met the last drop, and DROPPED must then read 0.
   Snapshots          DROPPED equals (``SNAP_DROPS`` not 0) after every SNAPSHOT taken
                      while idle: after a record, a CLEAR, a START and each reset.
   START and CLEAR    START while BUSY leaves DROPPED and ``DROPS``. An accepted START,
                      also of a record of no segment, and CLEAR clear DROPPED.
   ``irq``            Every ``IRQ_ENABLE`` value with DONE and DROPPED at each of their
                      four combinations; per record, ``IRQ_ENABLE`` at 3 rises once at the
                      drop and holds through DONE, at 0 never rises, and at 1 rises only in
                      DONE's cycle and falls with the DONE clear while DROPPED holds.
   ``rst_n`` alone    In mid-traffic with DROPPED and ``irq`` high: the first ``STATUS``
                      read after it reads 0, ``IRQ_ENABLE`` keeps 3 and ``irq`` falls.
   ``axi_rst_n``      In mid-traffic: the first ``STATUS`` read reads BUSY and DROPPED,
   alone              ``IRQ_ENABLE`` and ``irq`` read 0, and writing 2 to ``IRQ_ENABLE``
                      raises ``irq`` again. The record completes with its counts.
   =================  ======================================================================

An accepted START can never meet a drop: a drop needs a running record, and
a START while BUSY is ignored. That case has no check.

``tests_counter_limits_dropped.patch`` makes the counter-limit bench print
DROPPED at each record end, and ``scripts/counter_limits_check.py
--dropped`` requires it to read 1 in every record, with ``DROPS`` saturated
in one of them. DROPPED is read only at record end, since a deposit makes
``DROPS`` non-zero without a drop.
