.. ----------------------------------------------------------------------------
.. r27_full_adder_reading.rst  Full adder timing in the two flat links
.. ----------------------------------------------------------------------------

=================================
Full adder reading in flat timing
=================================

1. Method
=========

With the tiles linked from their netlists, flat timing read the full adder
``u_count._11230_`` (``FAx1``) of the error counters 25 to 30 ps slower from
``CI`` to ``SN`` than the session with the tile views and the flow did.
Record 25 put this down to a path through the adder's ``CON`` output. This
record traces it on the release 1.2 layouts (commit d369af8, runs 48 and 49),
copied out of their build, with 4 threads in every session of the layout
tool.

The functional sessions at SS of both links were run again with reports of
the cell added: its Liberty cell and library, its timing edges, the disabled
edges of the whole design, the delay calculation of its arcs and the worst
paths through ``SN`` and ``CON``. The timer's settings were then changed one
at a time in the same sessions. The kit's Liberty of ``FAx1`` was read in the
three flavours that the flow uses, at SS and at FF.

To set the power recovery's margin, setup slack at SS was listed per endpoint
for the top's own register-to-register paths within 200 ps, in five readings:
the flow's (final database, both corners, the flow's constraints, sign-off's
parasitics), the power recovery run again on the routed database as the route
repair step runs it, both flat links, and sign-off's own report of run 49
(functional mode, SS).

2. Arcs of the kit's full adder
===============================

The timing groups of ``FAx1`` are listed below. They are the same in the
LVT, SLVT and RVT files of the SIMPLE library (``*_nldm_211120``) at SS and
at FF. The top holds 60 LVT, 307 SLVT and 454 RVT full adders, and
``u_count._11230_`` is SLVT.

.. table:: Timing groups of FAx1 by output and related pin

   ======  ===========  ======  ==========================================================
   Output  Related pin  Groups  Sense and condition
   ======  ===========  ======  ==========================================================
   CON     A, B, CI     3 each  negative unate, one without a condition and two with one
   SN      A, B, CI     5 each  non-unate without a condition, two positive unate and two
                                negative unate with conditions
   SN      CON          7       negative unate, one without a condition and six with one
   ======  ===========  ======  ==========================================================

3. Findings
===========

Both links bind the cell to ``FAx1_ASAP7_75t_SL`` of
``asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120``. The views link takes the
instance's master from the SLVT LEF as well, which the netlist link, reading
no LEF, does not. Both enable the same 31 arcs, ``CON`` to ``SN`` among them,
and neither disables an edge of the cell or breaks a loop. The disabled
edges of both sessions come from constants and case analysis alone. Both
time the route through ``CON``, which is not the worst one, with 76.68 ps of
slack on the same endpoint with the netlists and 90.29 ps with the views.
Disabling the ``CON`` to ``SN`` arcs on the cell changed no figure.

The difference is a model of the layout tool's timer, which by default adds
delay to a gate where it takes several of its inputs to switch together. In
the netlist link the delay calculation of every arc into ``SN`` and ``CON``
of this cell carries such an addition, and none in the views link, although
the arrival windows at ``A``, ``B`` and ``CI`` are the same in both. The
three inputs come from ``u_count.group_confusion[1][9][3]``, ``[0][9][3]``
and ``[2][9][3]``, on one clock edge. Holding ``A`` and ``B`` at a constant
removed the addition, and holding one of them did not. The arc that sets the
path, ``CI`` rising to ``SN`` falling without a condition, reads as follows.

.. code-block:: text

   netlist link  CI -> SN combinational   ^ -> v 36.27:94.58
   views link    CI -> SN combinational   ^ -> v 63.66:70.58
   both          Table value = 70.58 (input slew 118.61, load 1.58)

The netlist link adds 24.00 ps there, and 19.9 to 27.9 ps on the
conditional arcs. The model picks different gates in the two links: 14 of
the top's 821 full adders get an addition with the netlists and 6 with the
views, 2 of them in both, and 4 and 12 of the 88 ``AO32x1`` of the event
merge on their ``A1`` input. The flow's final session reads ``u_count._11230_`` as the views do.
Sign-off's timer has no such model and reads the characterized arcs.

The table below compares the cell's delay from ``CI`` to ``SN`` and the
slack of its worst path (``u_count.group_confusion[2][9][3]`` to
``u_count.confusion[9][9]``) at SS.

.. table:: Worst path through u_count._11230_/SN, ps

   ==========================  ==============  =========  ============  =========
   Reading                     CI to SN        Slack      CI to SN      Slack
                               before          before     after         after
   ==========================  ==============  =========  ============  =========
   flat, netlist link          99.31           49.55      74.11         75.95
   flat, views link            74.11           75.95      74.11         75.95
   flow, final database        74.11           75.95      \-            \-
   ==========================  ==============  =========  ============  =========

4. Adopted reading
==================

The kit's arcs are characterized with one input switching and the others
held as their conditions state. The reading of sign-off, the flow and the
views link on this cell matches them, and the netlist link's does not.
``scripts/flat_design.tcl`` now turns the timer's model for inputs that
switch together off in both links, by a procedure of
``tools/layout_options.tcl``, which holds the layout tool's own commands. The clock skew check, which links the
design through the same file, gave the figures of run 49 again (19.68 ps at
SS, 15.30 ps at FF).

Flat timing before (release 1.2 as recorded) and after the change is given
below, worst slack in ps.

.. table:: Flat timing of the release 1.2 layouts, before and after

   =====  ======  =======  ============  ============  ===========  ===========
   Mode   Corner  Tiles    Setup before  Setup after   Hold before  Hold after
   =====  ======  =======  ============  ============  ===========  ===========
   func   SS      netlist  +9.03         +9.36         +26.01       +26.01
   func   SS      views    +8.93         +9.26         +37.81       +37.81
   func   FF      netlist  +165.69       +165.69       +2.19        +2.19
   func   FF      views    +160.75       +160.75       +2.19        +2.19
   shift  SS      netlist  +2078.50      +2078.50      +26.01       +26.01
   shift  SS      views    +2080.24      +2080.24      +37.81       +37.81
   shift  FF      netlist  +2230.69      +2230.69      +2.19        +2.19
   shift  FF      views    +2225.75      +2225.75      +2.19        +2.19
   =====  ======  =======  ============  ============  ===========  ===========

Only the worst setup path at SS moved, ``event_ready`` to
``u_event.event_data[23]``, by 0.33 ps in both links. The paths into and
out of the tiles read as before in every session. Flat timing passed.

A timer without the setting stops at that line. OpenROAD, given the views
link at SS, ended with ``invalid command name``, so flat timing cannot pass
on a timer that would time the other way.

5. Margin of the power recovery
===============================

The power recovery keeps 40 ps of setup on the top's own paths for the
adder alone. The readings of those paths on the layouts of runs 48 and 49
are compared below with the flow's, endpoint by endpoint. The last column is
the largest amount by which a reading lies below the flow's.

.. table:: Top's own register paths within 200 ps against the flow's reading

   =======================================  =========  ==========  ==========
   Reading                                  Endpoints  Worst, ps   Below the
                                                                   flow, ps
   =======================================  =========  ==========  ==========
   flow, final database                     1,584      +40.02      \-
   flat, netlist link, after                1,581      +40.26      0.00
   flat, views link, after                  1,581      +40.26      0.00
   flat, netlist link, before               1,584      +40.02      0.33
   sign-off, run 49                         1,554      +40.27      0.28
   =======================================  =========  ==========  ==========

Flat timing now reads no endpoint of these paths below the flow, and up to
34.9 ps above it where the flow's session adds delay for inputs that switch
together.

The power recovery, run again on the routed database, gave the swap counts
of the release build (18,136 RVT cells) and left the top's own paths at
+40.01 ps at worst. From its reading to the final layout, after the routed
repairs and fill, an endpoint lost 9.24 ps at most
(``u_count.group_done[1][1]``, 197.88 to 188.64 ps in the flow, 189.44 ps
flat). Of the 163 endpoints under 60 ps at the end of the recovery, none
lost more than 1.04 ps.

A margin of 10 ps covers the largest loss seen between the recovery and the
final layout (9.24 ps) and the largest gap to sign-off (0.28 ps), and is the
tile's margin. Nothing in the path reports asks for more, so 10 ps is
set as ``route_recover_margin`` of the top. The layouts of release 1.3 were
made with it (records 32 and 33).

6. Not checked
==============

When this record was written no layout had been made with the 10 ps margin;
its power, hold cells, flat timing and sign-off are those of records 32 and
33. Whether the adder's inputs
switching together slow ``SN`` in the circuit was not simulated, and the kit
has no data for it. The rule by which the timer picks the gates for its addition
was not found, and the flow's own sessions (repair and power recovery) still
add it on the gates they pick. The tile's views were written with the model
on, which was not examined; the paths into and out of the tiles read the
same after the change. The cell's Liberty binding at FF was not reported per
instance.
