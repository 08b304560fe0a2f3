.. ----------------------------------------------------------------------------
.. r37_leaf_trace.rst  Record 37: the synchronizer's clk leaf after ECO 2
.. ----------------------------------------------------------------------------

==================================================
Record 37: the synchronizer's clk leaf after ECO 2
==================================================

1. Question
===========

Sign-off of release 1.4 (commit 97e9728) reads the worst hold at FF at
+13.27 ps on the release top (run 74) and at +10.99 ps on the edited top
(run 75). On the edited top it lies on the clk reset synchronizer, from
``u_clk_reset.stage1`` to ``u_clk_reset.stage2``, whose capture flop hangs
on the clk leaf ``clk_leaf_56897`` (net ``clk_leaf_56869``). ECO 2 took
``spare_4_2_SDFHx1_0`` off that leaf when it moved the flop's clock to
``axi_clk``, and record 35 left the leaf's shift untraced. This record
traces it on the final databases and parasitics of the two tops of release
1.4, the release top of run 74 and the edited top of run 75, both of commit
97e9728. Neither database was changed.

Run 76 is a set of scratch sessions of the layout tool, made on commit
fdf7922's tree with the release 1.4 build. Each session loads one final
database with its final SPEF, the FF libraries and the tile's FF view
alone, and the sign-off's functional constraints, as the ECO stage's hold
sessions do, and times every gate one switching input at a time. A third
session loads the edited database and its SPEF with the leaf net's entry
replaced by the release's, in which the reclocked flop's pin is kept as a
plain node of the wire. It separates the pin that left the leaf from the
wire that the router drew again. Route lengths and via counts were read from
each top's routed DEF, and the resistance to each pin from its final SPEF,
by scratch scripts that are not kept in the repository.

2. What the 2.28 ps is
======================

The 2.28 ps compares two endpoints. The release top's worst hold lies on
``u_event.g_queue[0].g_entry[1].word[7]``, and the synchronizer there reads
+14.37 ps. On the edited top the former keeps +13.25 ps and the
synchronizer falls to +10.99 ps. The synchronizer therefore lost 3.38 ps,
and the design's worst fell by only 2.28 ps because the synchronizer had
1.10 ps in hand over the release's worst. The readings are listed below.

.. table:: Hold at FF by endpoint (ps, runs 74 to 76)

   ===========================================  ===========  ==========  =======
   Endpoint and reading                         Release top  Edited top  Change
   ===========================================  ===========  ==========  =======
   ``u_clk_reset.stage2`` D, sign-off           +14.37       +10.99      -3.38
   ``u_clk_reset.stage2`` D, run 76             +14.41       +11.03      -3.38
   ``u_event.g_queue[0].g_entry[1].word[7]`` D  +13.27       +13.25      -0.02
   whole design, sign-off                       +13.27       +10.99      -2.28
   whole design, run 76                         +13.37       +11.03      -2.34
   ===========================================  ===========  ==========  =======

Sign-off's shift mode gives the same figures at FF as its functional mode
on both tops.

3. The leaf net
===============

ECO 2's stage removes the whole wire of every net whose pins change and
routes it again, so the leaf was drawn anew, without its branch to the
reclocked flop and among the change's new wires. The net's figures are
listed below. Sign-off's own extraction gives the same entry for this net
as the final SPEF on both tops.

.. table:: Net ``clk_leaf_56869`` before and after ECO 2 (run 76, FF)

   ==============================================  ===============  ===============
   Figure                                          Release top      Edited top
   ==============================================  ===============  ===============
   loads                                           24               23
   pin capacitance                                 12.48 fF         11.97 fF
   wire capacitance (coupling grounded)            11.39 fF         9.28 fF
   of it coupling                                  4.18 fF          2.68 fF
   load of the leaf buffer on the path             23.87 fF         21.24 fF
   wire length                                     77.35 um         64.83 um
   of it on M2 and M3                              0.92 um          7.41 um
   resistance, sum over the net                    3,048 ohm        3,113 ohm
   route from the buffer to ``stage2``'s CLK       28.24 um         29.56 um
   vias on that route                              16               42
   of that route on M2 and M3                      0.16 um          5.27 um
   resistance from the buffer to ``stage2``'s CLK  626 ohm          1,114 ohm
   ==============================================  ===============  ===============

The leaf lost 2.63 fF of load with the flop's clock pin (0.52 fF) and its
branch, mostly 14.6 um of M6 west to island 4_2. The synchronizer sits
20 um north of the buffer, near the far end of the leaf. Its new route is
only 1.3 um longer, but it changes layer 42 times instead of 16 and runs
5.3 um on M2 and M3, and its resistance from the buffer rose by 488 ohm.

4. The capture clock
====================

The capture side of the synchronizer's path reads as below in run 76, on
the release top first and on the edited top second. Sign-off of run 75
gives the same clock lines in ns on the edited top, with a slack of
+10.99 ps.

.. code-block:: text

   24   23.8721   17.5365   14.2634  188.4788 ^ clk_leaf_56897/Y (BUFx12f_ASAP7_75t_L)
                  29.7475    8.3427  196.8214 ^ u_clk_reset.stage2$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                           -24.6088  180.2126   clock reconvergence pessimism
                            13.3573  193.5699   library hold time
                                      14.4054   slack (MET)

   23   21.2430   15.6217   13.1737  187.4024 ^ clk_leaf_56897/Y (BUFx12f_ASAP7_75t_L)
                  40.0780   12.6031  200.0054 ^ u_clk_reset.stage2$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                           -24.6100  183.3955   clock reconvergence pessimism
                            13.6177  197.0132   library hold time
                                      11.0257   slack (MET)

The three sessions give the figures below, in ps at FF. The capture clock
and the slews are the late values, which the hold check takes for the
capture side.

.. table:: The synchronizer's hold at FF by session (run 76)

   ==================================  ========  ==================  ==========
   Figure                              Release   Release wire,       Edited
                                                 flop's pin removed
   ==================================  ========  ==================  ==========
   leaf buffer delay                   14.26     14.23               13.17
   slew at the leaf buffer's output    17.54     17.22               15.62
   wire delay to ``stage2``'s CLK      8.34      8.18                12.60
   slew at ``stage2``'s CLK            29.75     29.20               40.08
   capture clock at ``stage2``'s CLK   196.82    196.64              200.01
   clock reconvergence credit          24.61     24.61               24.61
   library hold time                   13.36     13.34               13.62
   launch clock at ``stage1``'s CLK    166.24    166.26              166.26
   data arrival at ``stage2``'s D      207.98    208.04              208.04
   hold slack                          +14.41    +14.67              +11.03
   ==================================  ========  ==================  ==========

The rerouted wire explains the loss. Of the synchronizer's 3.38 ps, the
later capture clock takes 3.18 ps and the longer hold time 0.26 ps, and the
launch side gives 0.06 ps back, since the data arrive that much later. The
capture clock is late by 4.26 ps in the wire, 0.01 ps in the tree in front
of the buffer, and 1.09 ps early in the lighter buffer. The early capture
clock moved by 2.34 ps. The clock edge at the pin slowed from 29.7 to
40.1 ps and crossed the 40 ps point of the flop's hold table. Above that
point the kit's ``DFFHQNx1_ASAP7_75t_R`` at FF asks about 0.19 ps more hold
for each ps of clock slew, against 0.02 ps below it. The reconvergence
credit is unchanged, since both leaves part behind the same delay cell
(``clk_delay_816973``). On the release wire, the removed pin alone makes the
capture clock 0.18 ps earlier and the hold time 0.02 ps shorter.

Every other sink of the leaf moved as well. Of the 22 others, 21 see the
late clock 1.2 to 3.2 ps later and ``u_fanout.column_reset_n[1]``, the
nearest to the buffer, 1.4 ps earlier, while their clock slews went from
22 to 30 ps to 21 to 40 ps. Their next thinnest hold, on
``u_count.snapshot_data[22]`` SI, fell from +18.15 to +14.25 ps in sign-off.

5. Not checked
==============

* Run 76 timed the functional mode at FF alone. The shift mode, SS and TT
  were not traced, nor setup on the paths that this leaf launches or
  captures.
* Why the router took the new route, with its guides and layers for the
  leaf in the ECO's incremental routing, was not traced.
* Run 76 reads 0.04 ps above sign-off on the synchronizer and 0.10 ps above
  it on the release's worst endpoint. The leaf net's parasitics are the
  same in both, and the rest of the difference was not split.
* Route lengths and via counts were followed along the net's shapes in the
  DEF from the buffer's pin to the flop's pin, and not compared with the
  router's own figures.
* The ``axi_clk`` settings leaf that gained the flop was not traced. In
  sign-off's clock arrivals at FF, some of the register file's ``axi_clk``
  flops arrive up to 0.75 ps later.
* No change was tried. The record only reads the two databases.
