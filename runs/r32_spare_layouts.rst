.. ----------------------------------------------------------------------------
.. r32_spare_layouts.rst  Layouts with spare cells, attempt by attempt
.. ----------------------------------------------------------------------------

==================================
Layouts with spare-cell islands
==================================

1. Method
=========

Each attempt was a layout with 8 threads of the tile, the top or both, from
the step that its change reached. Attempts 1 to 3 were layouts of a working
tree on commit d0bd1d9 with the islands and the changes named, attempt 4 is
the layout of commit bef7040, attempts 5 to 7 are bef7040 with the changes
to the top's clock tree named, and attempt 8 is commit 16cac49. The routed
repair stage of record 28 was in the working tree from attempt 2 on; whether
attempt 1 had it was not recorded. Each attempt was judged on the flow's
final report, and from attempt 4 on by sign-off and the own checks of
``make signoff``. Attempts 5 to 8 ran in a
second build folder, a copy of the first, so that the sign-off of attempt 4
could go on beside them. Attempts 5 and 6 overlapped in that folder, so
attempt 5 was judged at its clock tree alone.

2. Attempts
===========

The table gives worst slack in ps from the flow's final report (setup at SS,
hold at FF) unless a sign-off figure is named.

.. table:: Layouts with spare-cell islands

   ===  =================================================  ===============  ===================  ===========================
   No.  Change                                             Tile             Top                  Outcome
   ===  =================================================  ===============  ===================  ===========================
   1    islands at both levels (working tree on d0bd1d9,   +7.6 / +9.6      -4.7 / +15.0         top misses on the far
        record 30)                                                                               tiles' scan outputs
   2    as 1, tile leaves of at most 40 sinks              +10.0 / +3.7     \-                   insertion 224.8 ps,
                                                                                                 worse; taken back
   3    as 1, tile scan outputs 30 ps inside their         -15.9 / +4.4     +34.5 / +14.3        closed, with release
        budget in the layout                               (flow margin)                         1.2's top margins
   4    as 3, margins of records 27 and 28 (bef7040)       sign-off PASS,   +9.5 / +14.1;        sign-off fails clocks,
                                                           +1.45 / +4.34    sign-off +10.2 /     own clock skew check
                                                                            +14.1                fails at 37.1 ps
   5    as 4, far spare flops on leaves of their own,      as 4             -190.8 at the        flops 180 ps early
        not balanced                                                        clock tree
   6    as 5, balanced, lines beside the leaves            as 4             stage stopped        tiles 15 ps late; hold
                                                                                                 repair took setup from
                                                                                                 +5.8 to -22.0
   7    as 6, lines at the taps                            as 4             stopped at the       worst leaf 69.8 ps from
                                                                            routed repair        the aim
   8    as 6, a driver at each tap for the far leaves      as 4             +1.2 / +13.4;        adopted (16cac49)
        (16cac49)                                                           sign-off +1.24 /
                                                                            +13.27
   ===  =================================================  ===============  ===================  ===========================

* Attempt 1. The islands went in at both levels as planned. The tile's
  clock tree came out with fewer and fuller leaves (51 for 2,405 sinks
  against 71 for 2,395 on release 1.2, up to 57 sinks each), its insertion
  rose by 14 ps, and the chain end of ``scan_out[1]`` drove 2 fF more. The
  delay of ``scan_out[1]`` in the tile's view rose from 355.1 to 386.9 ps,
  and the top's path from tile 11 to ``scan_out[133]`` read -4.67 ps.
* Attempt 2 bounded the tile's leaves at 40 sinks. The tree had 63 leaves,
  but insertion reached 224.8 ps at worst, against 218.7 ps in attempt 1,
  so the bound was taken back.
* Attempt 3 held the tile's scan outputs 30 ps inside their budget in the
  layout's constraints alone; sign-off still checks the budget of the
  specification. ``scan_out[1]`` arrived at 355.7 ps (384.2 ps in attempt
  1), and the top's far scan outputs read +35 ps.
* Attempt 4 took the top's power recovery margin of record 27 (10 ps) and
  the routed hold repair at the fast corner alone with 14 ps (record 28).
  The tile signed off whole. The top passed every sign-off check but
  ``clocks``: the 18 spare flops of the channel and the strip hung on band
  leaves 110 to 200 um away, and their clock pins read 153.04 ps of slew at
  TT against 60 ps. One of those leaves also served
  ``u_fanout.tile_reset_copy``, which came 37.07 ps before the ``axi_clk``
  registers that it exchanges data with, against the 30 ps limit of the own
  clock skew check.
* Attempt 5 gave those flops leaves of their own near them, on the column's
  tap, without balancing. They came about 180 ps before the aim, and at the
  clock tree ``scan_en`` into their ``SE`` and their chain links missed
  setup by up to 190.8 ps.
* Attempt 6 balanced each far leaf with its own line of delay cells beside
  it. The taps then drove the wires down to the channel and the strip, and
  the tiles of those columns came up to 15.4 ps from the aim. Its routed
  repair stopped, since hold repair at FF alone took setup at SS from +5.8
  to -22.0 ps, which the stage does not accept.
* Attempt 7 put those lines at the taps, so that the last cell of each line
  drove the long wire. A far leaf came 69.8 ps from the aim.
* Attempt 8 keeps the lines beside the far leaves and puts one driver
  (``BUFx12f``) at each column's tap in front of them. The far leaves came
  within 2.0 ps of the aim, the worst leaf within 9.5 ps and the worst tile
  within 13.1 ps. The 12 far leaves, 6 drivers and the 39 cells of their
  lines are 57 of the free tree's 173 cells.

3. Adopted layouts
==================

Attempt 8 with the tile of attempt 4 is the layout of commit 16cac49. Its
figures, from the flow, sign-off run alone on the top and the own checks:

.. table:: Layouts of commit 16cac49

   =====================================  ===============  ===============
   Figure                                 Tile             Top
   =====================================  ===============  ===============
   sign-off setup / hold, ps              +1.45 / +4.34    +1.24 / +13.27
   flat setup / hold, netlists, ps        \-               +1.21 / +4.38
   flat setup / hold, views, ps           \-               +1.21 / +13.37
   axi_clk to clk skew at SS / FF, ps     \-               22.0 / \-
   hold cells                             26               2,087
   utilization, floorplan check           62.61% (global   \-
                                          route 62.61%)
   cell area, um2                         2,331.8          5,022.9
   island reach, um                       19.68            19.79
   idle ratio                             5.54%            14.33%
   block power at 870 / 952 ps, mW        159.08 / 145.40
   =====================================  ===============  ===============

The top's worst setup path is an AXI input (``s_axi_awaddr[6]`` to
``u_regs.setting_alpha_init[5]``). Hold repair at FF alone padded the AXI
inputs against the fast corner's reference register with 14 ps, which took
that path from +10.1 to +1.2 ps at SS; the stage keeps setup at SS at least
at ``route_setup_margin`` (0 ps). The tile's worst setup path is inside it
(``u_ffe.product_even[3][14]``, +1.3 ps in the flow).

The top's hold cells number 2,087: 1,308 from the repair behind the clock
tree, 421 more on global routes and 358 on routed wires at FF alone with
14 ps of margin. Release 1.2 had 2,221 at 15 ps in the two-corner session.

4. Not checked
==============

Attempts 1 to 3 and 5 to 7 were not signed off. Attempt 4's tile was
signed off alone and attempt 8's top alone in the second build folder,
where sign-off's ``levels`` and ``record`` checks could not pass, since no
run of the tile's own had judged that copy of its GDS; the whole sign-off
of both levels is that of record 33. The tile's setup of +1.45 ps and the
top's +1.24 ps are the thinnest margins of the block.
