.. ----------------------------------------------------------------------------
.. r35_eco2.rst  Record 35: ECO 2 on the released top
.. ----------------------------------------------------------------------------

=========================================
Record 35: ECO 2 on the released top
=========================================

1. Summary
==========

ECO 2 adds ``STATUS[2]`` (DROPPED), ``IRQ_ENABLE[1]`` and the drop term of
``irq`` to the routed top of release 1.3 with 28 of its 494 spare cells and
new wires alone (interface description, section 3.4; specification,
section 13). The stage ``flow/eco_top.tcl`` ran on ``build/mlse_top/6_final``
of the release layouts (commit 16cac49, runs 61 and 62). Six runs of the stage
were made on uncommitted versions of it before commit f0d855c (runs 65 to
70); the sixth is the one committed. The edited top then passed 30 of the
31 checks of its own sign-off configuration (run 72), the record
check failing only for the missing rows of ``runs/signoff.csv``, which were
then recorded. Every own check of the release passed on it.

2. The change
=============

The stage finds every point from the released netlist by its structure,
starting at named registers, and takes each spare cell from the free island
nearest the place where it is needed. The spare cells used and what each
became are listed below, from ``reports/eco_spare_used.tsv``.

.. table:: Spare cells used by ECO 2

   ==========  ======================================  ====================================================
   Island      Cells                                   Use
   ==========  ======================================  ====================================================
   16_2        SDFHx1, NOR2x1 x2, NAND2x1, OAI21x1,    DROPPED register, nonzero test of the drop count,
               INVx2 x2, BUFx2                         next state, driver
   12_2, 9_2   BUFx2 each                              repeaters of DROPPED along the band
   4_2         SDFHx1, AOI22x1, NOR2x1, INVx2 x2,      IRQ_ENABLE[1], its multiplexer, reset term and one
               BUFx2                                   hold delay
   3_2, 5_2    BUFx2 each                              hold delay of the stitches into and out of
                                                       IRQ_ENABLE[1]
   5_2         NAND2x1, NOR2x1, AOI22x1, INVx2         irq term
   6_2         NAND2x1 x2, INVx2 x2, OAI21x1, AOI22x1  read terms of bits 1 and 2
   ==========  ======================================  ====================================================

DROPPED samples the four inverters behind the drop-count flops' QN, as the
``DROPS`` counter does, and is cleared by the counters' shared keep term
(not clear and not reset). It is not an OR of the counter bits. IRQ_ENABLE[1]
is clocked from the settings clock leaf ``clknet_leaf_1_u_regs__0298_``, the
nearest leaf behind the settings gate that reaches no register of a thin
AXI input path. It left clk chain 151 (now 256 flops), whose neighbours were
joined, and was stitched into axi_clk chain 171 (now 166 flops) between the
two hold buffers behind ``u_regs.setting_seed[0]``. The stage routed 50 nets
again, incrementally, and detailed routing left no violation. Sign-off counts
116 rerouted nets, since it also counts the tapped nets that the router drew
again.

3. Tap report
=============

Each point was timed at SS in a session of the slow corner alone with the
sign-off's functional constraints and the release's parasitics, each input
of a gate timed alone. A tap is allowed 20 ps for its load and wire, a
break 70 ps for its two gates in series, plus 5 ps. The 13 AXI input paths
under 50 ps gave 528 nets, every net into a gate of such a path, which no
point may touch. The release and edited slacks are listed below, from
``eco_taps.tsv`` and ``eco_taps_edited.tsv`` of the final layout.

.. table:: Setup slack at SS on the points of ECO 2 (ps)

   ================  =====  =================================  =======  ======
   Point             Use    Net                                Release  Edited
   ================  =====  =================================  =======  ======
   axi_reset_n       tap    ``u_regs._0919_``                  1027.2   879.2
   counter_keep      tap    ``net4050``                        159.7    145.0
   drop_count_0      tap    ``_1813_``                         45.0     21.9
   drop_count_1      tap    ``_1814_``                         34.7     15.9
   drop_count_2      tap    ``_1810_``                         30.9     5.5
   drop_count_3      tap    ``_1809_``                         84.0     64.3
   enable_clock      tap    ``clknet_leaf_1_u_regs__0298_``    326.9    325.4
   enable_keep       tap    ``u_regs._0922_``                  309.2    217.0
   enable_select_a   tap    ``u_regs._0769_``                  151.6    64.7
   enable_select_b   tap    ``u_regs._0759_``                  158.1    78.4
   enable_select_c   tap    ``u_regs._0762_``                  181.8    92.9
   enable_write      tap    ``u_regs._0921_``                  309.2    217.0
   irq_term          break  ``net7484`` (irq D)                340.8    239.1
   read_value_1      break  ``u_regs._0799_``                  146.2    64.7
   read_value_2      break  ``u_regs._0807_``                  159.5    65.8
   status_select     tap    ``u_regs._0764_``                  213.3    117.5
   write_data        tap    ``net4105``                        208.3    199.3
   whole design                                                1.21     1.21
   ================  =====  =================================  =======  ======

Several edited slacks fell by more than the allowance. ``drop_count_2`` lost
25.4 ps against 20 ps, since its tap wire runs about 22 um from the inverter
to island 16_2, and the read terms lost 80 to 94 ps against 70 ps, since the
new gates stand in island 6_2, 5 um east of the read multiplexer. Every
edited slack stays positive, and the thinnest path of the design, from
``s_axi_awaddr[6]``, keeps +1.21 ps in this session and +1.239 ps in
sign-off (release +1.242 ps).

4. Hold at FF
=============

Hold was timed at FF on the edited and extracted database, in a session of
the fast corner alone with each mode's sign-off constraints, before the
stage wrote its output. The 60 ps hold uncertainty of ``axi_clk`` applies to
every new path below but the joined clk stitch, which is timed against clk's
8 ps.

.. table:: Hold slack at FF on the new paths (ps)

   =============================================  =====  ==================================
   End                                            Mode   Slack
   =============================================  =====  ==================================
   IRQ_ENABLE[1] D (one BUFx2 of delay)           func   +39.2
   irq D                                          func   +45.4
   ``s_axi_rdata[1]`` D                           func   +37.2
   ``s_axi_rdata[2]`` D                           func   +33.1
   IRQ_ENABLE[1] SI (one BUFx2)                   shift  +31.1
   ``setting_seg_beats[4]`` SI (one BUFx2)        shift  +33.7
   ``settings_update`` SI, the joined clk chain   shift  +20.1
   whole design                                   both   +11.0
   =============================================  =====  ==================================

The whole design's worst hold fell from +13.27 ps to +10.99 ps in sign-off,
on the clk reset synchronizer (``u_clk_reset.stage1`` to ``stage2``). Its
capture clock leaf is the one that IRQ_ENABLE[1]'s flop left, and flat
timing on the tile views reads the capture clock 3.19 ps later there. How
the leaf's arrival moved was not traced.

5. Attempts
===========

The stage's layouts are listed below; each ran in about 35 s.

.. table:: Layouts of the ECO stage

   ===  ==================================================  ======  =====  ========================================
   Run  Change                                              Setup   Hold   Outcome
   ===  ==================================================  ======  =====  ========================================
   65   two BUFx2 before IRQ_ENABLE[1] D, none on the       -       -3.1   the stitch into the flop's SI misses
        stitches, DROPPED from the flop's QN                               hold; the D path keeps 62.6 ps
   66   one BUFx2 on D and one on the stitch into SI        -175.8  +10.5  DROPPED's QN drives 130 um (686 ps of
                                                                           slew); taps on the drop-count flops' QN
                                                                           cost up to 105 ps
   67   taps on the inverters behind QN, DROPPED in island  -77.0   +0.5   the clk to axi_clk path has one clk
        16_2 behind a driver and two repeaters                             period and passes irq's 226 ps of hold
                                                                           buffers; the stitch out of the flop
                                                                           keeps 0.5 ps
   68   irq term behind the hold buffers, one BUFx2 on the  +0.66   +10.3  the thinnest AXI path lost 0.55 ps: the
        stitch out                                                         tapped ``axi_reset`` feeds one of its
                                                                           gates and slowed its slew
   69   reset from not axi_reset with a spare inverter;     -       -      stopped at the tap report: the leaf of
        the tap rule counts every input of a gate of a                     IRQ_ENABLE[0] clocks a register of a
        thin path                                                          thin AXI path
   70   the nearest settings-clock leaf off thin paths      +1.21   +11.0  committed as f0d855c
   ===  ==================================================  ======  =====  ========================================

Run 65 was preceded by a stage that stopped at its first cut, since the
islands' cells and tie nets are kept from repair; the stage lifts that for
the cells and nets that it changes and sets it again.

6. Testbench
============

The sign-off takes twelve bench runs at most, so the patched bench runs the
checks of ECO 2 inside ``+test=events``, after the release's own (section 3
of ``eco/README.rst``). A first configuration with ``+test=dropped`` as a
thirteenth run failed the design check ("13 runs (at most 12)"). The
release's twelve runs pass unchanged on the patched RTL. The patched bench
was built with Verilator as the sign-off builds it and run against the
release RTL: ``+test=events`` and ``+test=dropped`` failed with 34 errors
each, the first being "IRQ_ENABLE written 2: 00c reads 00000000, expected
00000002", and the other runs passed. Two faulty copies of the patched RTL
were also caught: DROPPED taken one cycle late from ``drops != 0`` (8
errors, among them a STATUS read 60 cycles after the first beat that shows
DROPPED 0 where ``DROPS`` first counts at 60) and a drop that wins over a
CLEAR in the same cycle (2 errors).

.. table:: Bench figures of the patched RTL and of the release

   ======================  ==================  ===================
   Figure                  Release 1.3         ECO 2
   ======================  ==================  ===================
   bench runs passing      12 of 12            12 of 12
   mutants, all / control  100% / 95%          100% / 95%
   surviving mutant        107                 108, the same fault
   lines / branches        99.748% / 99.377%   99.749% / 99.377%
   ``+test=events``        6,824 cycles        25,500 cycles
   ======================  ==================  ===================

One mutant fell in the new lines (``~(reset | counter_clear)`` of DROPPED
stuck at 1), and ``+test=reset_axi`` caught it. The counter-limit bench with
the patch and ``--dropped`` read DROPPED at 1 at the end of every record
with ``DROPS`` saturated in one; against the release RTL it failed with
"STATUS.DROPPED reads 0 at the end of record 0". An accepted START can never
meet a drop, since a drop needs a running record, so that case has no
check.


7. Equivalence
==============

``make equiv-top-eco`` proves the edited netlist equal to the patched RTL in
functional mode. Guided by the stages of the patched RTL's synthesis alone,
the proof ended INCONCLUSIVE after its 1,800 s budget ("no relation between
the registers was found", 31,489 compare points left undecided by the
stages); with the release's stages alone it ended the same. With the
release's stages ahead of the patched RTL's it was EQUIVALENT in under a
minute. Sign-off's own equivalence check of the edited top against the
patched RTL's synthesis proved 87 of 87 outputs and 7,093 of 7,093
registers' next states.

8. Sign-off of the edited top
=============================

``signoff run signoff/mlse_top_eco.toml`` ran twice. Run 71, before the
bench patch was in the build, failed the design check with 13 bench runs
(the sign-off takes twelve at most), and its bench, coverage, mutants and
gatesim checks failed on the missing run; the patched bench was then folded
into ``+test=events``. Run 72 passed 30 checks. The frozen table holds the
edited layout to the release's routed top, and its figures are listed below.

.. table:: Frozen figures of run 72

   ==================  ================================================
   Item                Result
   ==================  ================================================
   ports, pins,        0 changes each
   pin order, outline
   placement           0 changes
   base layers         0 changes
   clock tree          0 changes besides ``spare_4_2_SDFHx1_0``, the one
                       exception, which matches a change
   cells added,        0, 0, 0, 0 (goals of at most 0)
   removed, moved,
   resized
   nets rerouted       116
   ==================  ================================================

Run 72 read setup +1.239 ps at SS, hold +10.99 ps at FF, 158.3 mW over the
sustained workload at TT, IR drop 1.446%, mutants 100% (all) and 95%
(control, survivor 108, the release's 107), and coverage 99.749% of lines
and 99.377% of branches, against the release's 99.748% and 99.377%.

9. Own checks
=============

``make eco-checks`` ran the release's own checks on the edited top with the
release's tile. Their figures are listed below against release 1.3 (runs 61
and 62).

.. table:: Own checks on the edited top

   ========================================  =================  =================
   Check                                     Release 1.3        Edited top
   ========================================  =================  =================
   SLVT share of the top                     6.01%              6.01%
   scan shift, chains and longest chain      172, 258           172, 258
   flat setup / hold, netlists (ps)          +1.21 / +4.38      +1.21 / +4.38
   flat setup / hold, tile views (ps)        +1.21 / +13.37     +1.21 / +11.03
   far tiles' scan outputs (ps)              +13.37 / +14.09    +13.58 / +13.65
   clk to axi_clk skew, SS / FF (ps)         22.0 / 13.9        27.69 / 23.88
   idle ratio, top / block                   14.33% / 5.97%     14.30% / 5.97%
   block power at 952 ps                     145.40 mW          145.40 mW
   four-state, clock gates, counter limits   pass               pass
   ========================================  =================  =================

The skew's worst pairs now end at the DROPPED flop, whose clk leaf lies at
the band's east end, against ``u_regs.irq`` at SS and
``u_regs.s_axi_rdata[2]`` at FF; 2.3 ps of the 30 ps limit remain. The
counter-limit check ran with the patched bench and ``--dropped``: DROPPED
read 1 at the end of every record, with ``DROPS`` saturated in one.

The floorplan check held the 466 unused spare cells tied, open and at their
sites and exempted the 28 listed. The islands' centres still reach every
row point within 19.79 um, and the islands with a free flop within
26.27 um. The points that lost a spare flop within 20 um lie near islands
4_2 (69.6 um2 of rows) and 16_2 (76.7 um2). With ``spare_6_2_NAND2x1_0``
left off the list the check failed with three misses, among them "spare
cells changed but not listed as used". It also failed with the used flop
left off, with an untouched cell listed, with a name listed twice, with a
wrong header, and on a copy of the DEF with an unused spare's input
floated. Without ``--used`` its output on the release's DEFs is unchanged.

10. Masks
=========

``scripts/gds_layers.py`` compared the release and edited top GDS layer by
layer by an XOR of each layer's merged shapes, in 146 s. The layers that
changed are listed below, from ``reports/eco_masks.tsv``.

.. table:: Layers changed by ECO 2

   ======  =====  ==============  ==============
   Layer   Name   XOR polygons    XOR area um2
   ======  =====  ==============  ==============
   20/0    M2     940             2.138
   21/0    V1     184             0.060
   25/0    V2     470             0.152
   30/0    M3     1,128           2.255
   35/0    V3     297             0.128
   40/0    M4     1,022           7.873
   45/0    V4     304             0.175
   50/0    M5     921             3.828
   55/0    V5     185             0.142
   60/0    M6     354             12.140
   65/0    V6     102             0.104
   70/0    M7     189             1.476
   ======  =====  ==============  ==============

The other 31 layers, M1, M8, M9, V7 and V8 and every layer below M1 among
them, are unchanged, as are the pin texts. The comparison fails on any
difference in the layers below M1, and did so on a copy of the release top
with one INVx2 moved by 0.054 um (14 base layers differ).

11. Not checked
===============

- The shift of the clk leaf that the reclocked flop left, which lowered the
  worst hold by 2.3 ps, was not traced.
- The flow's own final report, in its session of both corners with inputs
  that switch together, reads +0.14 ps of setup on ``drop_count[2]`` to
  ``drops[26]``, where the release read +1.2 ps. Sign-off and flat timing
  read the design's worst at +1.24 and +1.21 ps, on the AXI path.
- The mask comparison shows which layers differ, not that the change is
  right; DRC and LVS of the edited top are sign-off's (run 72).
