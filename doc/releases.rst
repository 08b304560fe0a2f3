.. ----------------------------------------------------------------------------
.. releases.rst  Allspice-MLSE releases and their rebuild steps
.. ----------------------------------------------------------------------------

===============================
Allspice-MLSE release history
===============================

Allspice-MLSE is released as commits of its own repository. Each release
commit holds the RTL, the constraints, the layout scripts and the sign-off
configuration of both levels, so ``make signoff`` rebuilds the tile and the
top from the RTL to GDS, signs them off, runs the project's own checks and
writes the hand-off views. Every release was checked by such a release run
on a fresh clone of its commit, with an empty build folder and a clean
environment.

1. Releases
===========

The releases are listed below, newest first, with the runs of their release
run, the record that gives it and the block's sign-off power at TT over the
sustained workload.

.. table:: Releases

   =======  ========  ======  ============  ======  ===============
   Release  Commit    Period  Release runs  Record  Block power, TT
   =======  ========  ======  ============  ======  ===============
   2.3      97f0d89   870 ps  130, 131      49      158.30 mW
   2.2      f1da399   870 ps  121, 122      45      158.52 mW
   2.1      1c772e0   870 ps  110, 111      42      158.55 mW
   2.0      001d597   870 ps  93, 94        39      157.96 mW
   1.4      97e9728   870 ps  73 to 75      36      158.26 mW
   1.3      cebbb07   870 ps  63, 64        33      158.3 mW
   1.2      d369af8   870 ps  48, 49        26      159.0 mW
   1.1      1bd2cc7   952 ps  40, 41        20      142.07 mW
   1.0.2    df8ed4f   952 ps  30 to 33      16      151.3 mW
   1.0.1    2e07803   952 ps  25, 26        15      151.3 mW
   1.0      ea2beff   952 ps  21, 22        14      151.3 mW
   =======  ========  ======  ============  ======  ===============

2. Rebuilding a release
=======================

A release is rebuilt from its own commit, given in the table of section 1.
``make signoff`` must start from a clean checkout with ``build/`` empty. For
release 2.0 the steps are these, and releases 2.1 to 2.3 are rebuilt the
same way from their commits:

.. code-block:: sh

   git checkout 001d597
   make signoff

Where a release builds more than its two levels, its section below says
what it builds and where.

3. Release 2.3
==============

3.1 Changes
-----------

Release 2.3 lays out the top again with an AND gate on each of its 172 scan
outputs, with release 2.2's tile (run 108, rebuilt byte for byte), the RTL,
the testbench, the outlines, the ports and their places. A new step of the
top, ``4_2_scan_gate``, runs behind the clock tree step's reorder and puts
each gate between its chain's end and the route to the port, with
``scan_en`` on its other input. Every stage up to the clock tree is release
2.2's byte for byte, and all 172 chains keep release 2.2's order. In
``func`` the scan outputs are held at 0, so no functional path reaches them
and their routes no longer toggle, and in ``shift`` the gate passes the
chain. Once all 172 gates stand, the flow's constraints cut the scan
outputs' setup, which rests on the scan shift check's assertion that every
scan output reads 0 while ``scan_en`` is low. The scan inputs stay timed.
The tester waits at least 1 ns after ``scan_en`` rises before it strobes
the first unload bit (Allspice-MLSE block specification, sections 10.2 and
16; Allspice-MLSE integration notes, sections 7.3 and 11).

The items that release 2.3 closed are listed below.

* The global route step's buffering pass, which the scan outputs set off.
  Release 2.2's 985 inserted buffers (982 standing, 0.2969 mW at sign-off)
  and its 65 buffers on scan input routes are gone, and the top's SLVT
  share falls from 8.04% to 4.01% and its cells from 32,006 to 31,159 (run
  127, records 46 and 48).
* The power of the scan output routes, measured net by net on release 2.2's
  layout at 0.0287 mW at sign-off (run 123, record 46), and 0.0025 mW,
  leakage alone, on release 2.3's (run 127).
* The difference between sign-off's power and the power script's, traced
  to the tiles' scan outputs in the activity runs (runs 124 and 125, record
  47). Both now read the top's own power at 7.376 mW (run 129).
* The floorplan check's count of one gate per chain, seen to fail on a
  missing, a bypassed and a wrongly enabled gate, and the scan shift check's
  assertion of the scan outputs at 0, seen to fail on a netlist with one
  gate removed, both on bad cases from ``tests/scan_gate_cases.py`` (record
  48).
* The chain order comparison against release 2.2 (172 of 172, run 127), the
  reorder run again on the gated top (``make reorder-gate``, run 128) and
  the delay from ``scan_en`` to the scan outputs (``make scan-unload``,
  938.93 ps at SS, run 129).
* The clock skew check, which skips a path end on a cell without a clock pin
  whose outputs the mode holds constant, where it stopped on the gated
  layout before (run 129).

The tile, the outlines, the ports and their places, the 870 ps grade and
every limit are those of release 2.2, and the hand-off LEF views of both
levels match release 2.2's byte for byte (run 129). Sign-off power at TT
over the sustained workload is 158.30 mW at 870 ps, of which the top's own
cells draw 7.376 mW, and the power script gives 145.10 mW at 952 ps (run
129).

3.2 Open items
--------------

The items below are open after release 2.3.

* Hold keeps little in hand at the top, with +3.00 ps at sign-off and
  +2.25 ps flat with the tiles' netlists (run 129). Routed hold repair keeps 2 ps on
  register-to-register ends by design (record 43).
* The top's own power meets its target of 7.39 mW by 0.014 mW (7.376 mW at
  sign-off, run 129).
* The path from ``scan_en`` to the scan outputs is timed neither by
  sign-off nor by the flow. The project's own measurement gives 938.93 ps
  at SS (run 129), and the integration notes ask the tester to wait 1 ns.
* The scan inputs stay timed at the functional clock, because a layout that
  cut their setup failed sign-off's crossing and constrained checks (run
  126). The global route step of run 127 added no cell on them.
* The scan shift check's assertion of the scan outputs at 0 runs with the
  bench's other inputs floating, so after the first edge most chain ends are
  unknown and the 0 comes from four-state logic. No formal proof of the
  gates was made, and the flow's exception rests on that assertion and on
  the floorplan check's trace of every gate to ``scan_en`` (record 48).
* Sign-off's activity run simulates the tiles from their RTL, so it reads no
  toggling on a tile output that the RTL ties. Record 47 found the scan
  outputs to be the only such difference, and the gates take it away.

The other open items of release 2.2 carry over unchanged, as listed below.

* The trace runs of the hold cells, which reached global route only (runs
  112 to 114, record 43).
* Scan patterns of releases before 2.1, which do not fit release 2.1 or
  later (Allspice-MLSE integration notes, section 12.1).
* The AXI outputs' hold, which depends on the clock path that they share
  with the reference register. They read at least +15.83 ps against every
  candidate on release 2.3's layout (records 43 and 48).
* The flow's own timing sessions, which read up to 34.9 ps below flat
  timing on the top's own paths (record 27), and sign-off's reading of some
  AXI inputs' hold up to 14.45 ps above the fast corner alone (record 28).
* Four timer property names that the installed OpenROAD refuses, so three
  own-check scripts run in the layout tool (record 21).
* Top mutant 108, which survives the sign-off's mutant check, and the clock
  gate check, which does not count for mutants or coverage (Allspice-MLSE
  testbench, sections 3 and 7).
* The tile's own bench, which does not count in a ``--release`` run
  (Allspice-MLSE testbench, section 8).
* The flat design's completeness check, which catches a net left out of the
  top's parasitics only in flat timing's sessions on the tile views (record
  22).
* The floorplan check, which reads a firm placement as FIXED and does not
  judge the islands' clearances (record 31).
* The tile's empty south-west corner and north-east edge (records 11 and
  13).
* The sign-off command's mutant check, which stopped once in CI with "Text
  file busy" (section 12).
* The design's 222,343 placed cells with 12 tiles against the requirements'
  figure of about 325,000 (record 1).

3.3 Release run
---------------

From a clean clone of 97f0d89, ``make signoff`` exited 0 after 25.7 minutes
with SIGNOFF PASS for both levels (runs 130 and 131, record 49). Every own
check passed with no pending item, and the hand-off views of both levels
were written. The final files of both levels matched those of runs 108 and
127 byte for byte, and the hand-off LEF views of both levels matched
release 2.2's byte for byte. ``.ci/run`` passed in 9.6 minutes. The commits
after 97f0d89 add records and documents alone.

4. Release 2.2
==============

4.1 Changes
-----------

Release 2.2 lays out the top again to recover its hold cells, with release
2.1's tile (run 108, rebuilt byte for byte), the RTL, the testbench, the
outlines, the ports and their places. The top's global routes are timed
from the extraction rules, which read its clock trees within 4 ps of the
final parasitics where the platform's wire values read them 20 to 40 ps
late, and hold is repaired there before setup. Routed hold keeps 2 ps on
every end, 3 ps on ports, 4 ps on the registers behind tile outputs and
16.1 ps on the AXI outputs. The take-back after routed hold repair judges
each end against its own setup margin, and the AXI budgets count from an
AXI port register, never from a spare flop (Allspice-MLSE block
specification, section 15; Allspice-MLSE integration notes, section 5.3).

The items that release 2.2 closed are listed below.

* The rise of the top's hold cells at global route, traced by change and
  to the global route step's wire estimates (record 43): 797 cells there
  against 136 now, and 2,362 in all against 1,282.
* The take-back against the tile's own register margins, shown on a bad
  input (runs 118 and 119).
* The AXI output margin, set from the readings against every candidate
  reference, and a lookup that leaves out the spare flops.

The tile, the outlines, the ports and their places, the 870 ps grade and
every limit are those of release 2.1. Sign-off power at TT over the
sustained workload is 158.52 mW at 870 ps, of which the top's own cells
draw 7.60 mW, and the power script gives 145.68 mW at 952 ps (runs 117 and
122).

4.2 Release run
---------------

From a clean clone of f1da399, ``make signoff`` exited 0 after 33.4 minutes
with SIGNOFF PASS for both levels (runs 121 and 122, record 45). Every own
check passed with no pending item, and the hand-off views of both levels
were written. The final files of both levels matched those of runs 108 and
117 byte for byte, and the hand-off LEF views of both levels matched
release 2.1's byte for byte. ``.ci/run`` passed in 10.8 minutes. The commits
after f1da399 add records and documents alone.

5. Release 2.1
==============

5.1 Changes
-----------

Release 2.1 lays out both levels again with the RTL, the testbench, the
outlines, the ports and the pin places of release 2.0. The tile takes ten
spare flops of its own on the free clock, chosen by a cover of the placed
free-clock cells once its clock tree stands, and a setup margin by SLVT
swaps after the routed power recovery, which leaves the top +2.82 ps of
minimum-period slack on the tile's clock pin. The top's register file takes
seven spare flops of its own, chosen by the same cover after global
placement and clocked behind one gate on the ``axi_clk`` reset copy, in
place of release 2.0's two island flops. Routed hold repair takes back the
hold cells that leave setup at SS under the margin and repairs their ends on
branches of their own, and a constant pin over the slew limit takes a tie
cell of its own (Allspice-MLSE block specification, sections 12 and 14;
Allspice-MLSE integration notes, section 12).

The items that release 2.1 closed are listed below.

* Routed hold repair that keeps SS setup, shown on release 2.0's stopped
  case (record 40).
* The tile's free-clock spare flops, the register file's reach (18.04 um
  against 134.19 um), the tile view's minimum period (867.181 against
  869.958 ps) and the tile's spare cost (record 41).
* The floorplan check's reach per clock to the flops' own sites, the tile's
  utilization at global route, the gate of the ``axi_clk`` spare flops and
  the power script's spare cost of the tile, each seen to fail on release
  2.0's layouts or on a bad input, and project pending keys without a colon.
* The release history moved out of the README.

The outlines, the ports and their places, the 870 ps grade and every limit
are those of release 2.0. Sign-off power at TT over the sustained workload
is 158.55 mW at 870 ps, and the power script gives 145.62 mW at 952 ps
(runs 109 and 111).

5.2 Release run
---------------

From a clean clone of 1c772e0, ``make signoff`` exited 0 after 31 minutes
with SIGNOFF PASS for both levels (runs 110 and 111, record 42). Every own
check passed with no pending item, and the hand-off views of both levels
were written. The final files of both levels matched those of runs 108 and
109 byte for byte, and the hand-off LEF views matched release 2.0's ports,
sides, order and outline (the top's byte for byte). ``.ci/run`` passed in
10.7 minutes. The commits after 1c772e0 add records and documents alone.

6. Release 2.0
==============

6.1 Changes
-----------

Release 2.0 is revision B of the top. ECO 2 of release 1.4, a live flag for
dropped error events (``STATUS[2]``) and an interrupt cause for it
(``IRQ_ENABLE[1]``), is in the RTL, the testbench and the counter-limit
bench, as its three patches applied unchanged. The ECO's stage, patches and
sign-off configuration are no longer in main. The top is laid out again with
496 free spare cells, all 494 of release 1.3 and two more. The 18 far spare
flops are clocked behind one gate per column, enabled by the column's
``clk`` reset copy with ``scan_en`` as test enable, and the two band islands
nearest the register file each hold a second flop on ``axi_clk``
(Allspice-MLSE interface, section 3.4; Allspice-MLSE block specification,
sections 8, 12 and 13; Allspice-MLSE integration notes, section 12).

The tile's layout, the outline, the ports and their places, the 870 ps grade
and every limit are those of release 1.4. Sign-off power at TT over the
sustained workload is 157.96 mW at 870 ps, and the power script gives
145.11 mW at 952 ps (runs 92 and 94).

The items that release 2.0 closed are listed below.

* The leaf trace of release 1.4's hold loss at the ``clk`` reset
  synchronizer, whose capture leaf ECO 2's reroute took 3.18 ps later
  (record 37).
* ECO 2 in the RTL, the testbench and the documents, and its stage, patches
  and configuration out of main.
* The far gates on the column reset copies, and the two ``axi_clk`` spare
  flops.
* The band lines' trim, which counts the later leaves of a line, and the
  ``axi_clk`` leaves at their registers.
* The pins fixed at release 1.4's places from a table written from its view.
* The floorplan check's reach per clock and far-gate structure, the power
  script's spare cost and ``make far-gates``, each seen to fail on release
  1.3's top, and the LEF pin comparison, seen to fail on two swapped pins
  (record 38).

6.2 Release run
---------------

From a clean clone of 001d597, ``make signoff`` exited 0 after 28 minutes
with SIGNOFF PASS for both levels (runs 93 and 94, record 39). Every own
check passed, with the register file's reach printed as open, and the
hand-off views of both levels were written. The tile's files matched release
1.3's and the top's those of run 92 byte for byte, and the top's LEF view
matched release 1.4's. ``.ci/run`` passed in 8.9 minutes. The commits after
001d597 add records and documents alone.

7. Release 1.4
==============

7.1 Changes
-----------

Release 1.4 made ECO 2 on the released top of release 1.3 from 28 spare
cells and new wires, with every instance, its cell and its site as in
release 1.3. The edited top's masks differ from release 1.3 in M2 to M7 and
V1 to V6 alone (Allspice-MLSE integration notes, section 13).

The items that release 1.4 closed are listed below.

* The tile view's minimum period, traced to the tile's worst
  register-to-register setup path, an FFE product, timed at the clock pin's
  slew limit of 305 ps (record 34).
* ECO 2 on the released top (record 35). It holds the patches to copies of
  the RTL and the benches (``eco/``), the scripted stage
  ``flow/eco_top.tcl`` with its tap report, FF hold on the new paths and SS
  setup on the edited database, the edited top's sign-off configuration with
  its frozen table, its equivalence proof, the release's own checks on it,
  the layer comparison of the two GDS and its hand-off views. The floorplan
  check exempts the listed used cells and was seen to fail on a used cell
  left off the list. The layer comparison was seen to fail on a moved cell.
  All of these stay in commit 97e9728.

7.2 Release run
---------------

Release 1.4 stays buildable from 97e9728. There ``make signoff`` builds
release 1.3's layouts and the edited top of ECO 2 under
``build/eco/mlse_top``, with the ECO's stage, patches and sign-off
configuration of that commit. From a clean clone of 97e9728, ``make
signoff`` exited 0 after 43 minutes with SIGNOFF PASS for the tile, the
release top and the edited top (runs 73 to 75, record 36), and ``.ci/run``
passed in 9.4 minutes.

8. Release 1.3
==============

8.1 Changes
-----------

Release 1.3 adds 10 spare-cell islands to each tile and 38 to the top. Each
island holds 13 RVT cells, gates with their inputs tied and outputs open
and one scan flop on a chain, so that a change of a few gates and one
register near any point of either level can be made in the wires and vias
alone (Allspice-MLSE block specification, section 12; Allspice-MLSE
integration notes, section 12). The release also settles the top's margins
of release 1.2 at their causes. The RTL, the testbench, the outlines, the
870 ps grade and every limit are unchanged. Sign-off power at TT over the
sustained workload is 158.3 mW at 870 ps, and the power script gives
145.40 mW at 952 ps (runs 62 and 64).

The items that release 1.3 closed are listed below.

* Flat timing reads every gate one switching input at a time, as the kit's
  Liberty is characterized and sign-off reads it, which settled the full
  adder's 24 ps difference between the two tile links. The top's power
  recovery keeps 10 ps instead of 40 (record 27).
* The four readings of hold at the top's ports were traced to the port
  budget's reference register. The flow repairs routed hold in a session of
  the fast corner alone, with 14 ps of margin at the top instead of 15 ps in
  a session of both corners (record 28).
* The report excerpts carry every check and item of both modes (record 29).
* Spare-cell islands at both levels, tried first on a tile with sign-off's
  equivalence, LVS, DRC and constraint checks (record 30), held by the
  floorplan check, seen to fail on a moved island and a floating input
  (record 31), and listed in the hand-off views.
* The spare flops outside the top's band on leaves of their own (record 32).
* ``make signoff`` from a clean clone (record 33).

8.2 Release run
---------------

The layouts of release 1.3 are those of commit 16cac49, which only
documents and records follow up to cebbb07. From a clean clone of cebbb07,
``make signoff`` exited 0 after 31 minutes with SIGNOFF PASS for both
levels, the own checks passed and the hand-off views were written, with the
same layouts and figures as runs 61 and 62 (runs 63 and 64, record 33).
``.ci/run`` passed in 11.7 minutes. The commit after cebbb07 adds only the
release run's record.

9. Release 1.2
==============

9.1 Changes
-----------

Release 1.2 closes the design of release 1.1 at 870 ps (1.149 GHz) at SS,
so that one layout serves a 1.05 GHz and a 1.15 GHz part. The RTL, the
testbench, the limits and the outlines are unchanged. The periods of the
constraints and design files, the tile's ``scan_out`` budget (half the
period plus 215 ps for the top's route), the supply straps of both levels
and the top's setup and hold margins changed (records 21 to 25). Sign-off
power at TT over the sustained workload is 159.0 mW at 870 ps (27.59 GSym/s,
5.76 pJ a symbol), and the power script gives 146.07 mW at 952 ps (runs 45
and 49).

The items that release 1.2 closed are listed below.

* The layout scripts keep to OpenROAD's commands and options, with the
  layout tool's own options in ``tools/`` and the layouts unchanged
  (record 21).
* The flat design's completeness check fails on damaged parasitics
  (record 22).
* The tile's IR drop rise of release 1.1 was traced to the east ends of its
  rails and mended by a quarter-pitch strap offset (record 23).
* The release 1.1 layouts were timed at 870 ps by path class (record 24).
* Four layouts of the grade are recorded, with the offset of global-route
  estimates at the grade (record 25).
* The power script runs at 952 ps with the block budget
  (``--max-block-mw``), and was seen to fail once at a budget of 100 mW.
* The final SPEF carries no date.
* ``make signoff`` and ``make ci`` ran from clean clones of the release
  commit d369af8 (record 26).

9.2 Release run
---------------

Release 1.2 stays buildable from d369af8, and its layouts carry no spare
cells. From a clean checkout of it, ``make signoff`` exited 0 after 28
minutes with SIGNOFF PASS for both levels, the own checks passed and the
hand-off views were written (runs 48 and 49, record 26), and ``make ci``
passed in 10.0 minutes. The commit after d369af8 adds only the release
run's record and excerpts.

Commit af3d4a7, named as release 1.2 first, signs off the same layouts
(runs 46 and 47) but fails ``make ci`` at its design file check. Its design
files wrote the periods as 0.870 and 1.740 where their generator writes
0.87 and 1.74, and d369af8 writes them as the generator does.

10. Release 1.1
===============

Release 1.1 lays both levels out again from the RTL with ECO 1 folded in
(``rtl/tile_segment.sv``) and closes at 952 ps.
Its flow reads the parasitics that sign-off extracts, pads only hold ends
that miss, recovers power by threshold voltage on routed wires and repairs
slew, setup and hold there, and aims the tile's clock tree at 50 ps of slew
(records 17 to 19). The power of each level was split by cause (record 17),
and the flow's hold view reads what sign-off reads (record 18). Sign-off
power at TT over the sustained workload fell from 151.3 to 142.07 mW, 6.1%
(runs 33 and 41). The testbench of twelve runs and the tile's own bench of
four are frozen from this release on, and only the testbench took ECO 2's
patches in release 2.0.

From a clean checkout of 1bd2cc7, ``make signoff`` exited 0 after 31
minutes with SIGNOFF PASS for both levels, the own checks passed and the
hand-off views were written (runs 40 and 41, record 20), and ``make ci``
passed in 11.8 minutes. The commit after it adds only the release run's
record and excerpts.

11. Release 1.0.2
=================

Release 1.0.2 added the clock gate check, the tile's own bench, and ECO 1,
the tile's cut-off fix, which mended the fault that the tile's bench found
in the released tile, as a patch to a copy of the RTL and a scripted change
on the released routed tile.

From a clean checkout of df8ed4f, ``make signoff`` exited 0 after 46.3
minutes with SIGNOFF PASS for both levels after ECO 1 and SIGNOFF OPEN for
the released levels (runs 30 to 33, record 16). Its ECO targets
(``make eco-views``) write the ECO's hand-off views under ``build/eco``.

12. Release 1.0.1
=================

Release 1.0.1 changed no design file, constraint or layout script against
release 1.0. It added the exact-latency checks of the bench, the DONE-clear,
``ALPHA_STATUS`` and counter-limit cases (the counter wrap and ``DROPS``
saturation test), and the proof that tile mutant 100 changes no output
under resets of the specification's length (runs 25 and 26, record 15).

CI on commit 21803b8, which records the release run, stopped once in the
sign-off command's mutant check with "Text file busy" when the command
started one of its own run scripts. It is a fault of the command, and it
has not come back in later CI runs.

13. Release 1.0
===============

Release 1.0 is the first release of both levels, at 952 ps. It is commit
ea2beff, and its release run is runs 21 and 22 (record 14).
