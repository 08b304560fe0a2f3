.. ----------------------------------------------------------------------------
.. r29_report_excerpts.rst  Report excerpts with every sign-off check
.. ----------------------------------------------------------------------------

==============================================
Release 1.2 report excerpts with every check
==============================================

1. Excerpts
===========

The excerpts in ``runs/excerpts/`` let a reader of the hand-off see the
sign-off reports without a build. Those of release 1.2 held only the slack,
frozen, equivalence, bench, mutant, coverage and levels items, and of the
slack only the worst setup at SS and hold at FF in the functional mode.
DRC, LVS, antennas, the power grid, IR drop, slew, capacitance, fanout,
power, parasitics, the SDC checks and the shift mode could not be read
from them.

``scripts/report_excerpt.py`` now writes every check of a ``report.json``
with its group and status, and then, one a line, every item with its mode
(``func``, ``shift`` or none), every figure and every note. Items, figures
and checks are sorted, and the texts are those of the report, with the
limit where the report gives one. The DRC deck's markers are counted by
rule from ``drc/violations.txt`` beside the report. A check of more than
100 items would show its count and its five worst items instead, but no
check of these reports comes near that. The header names the run and the
commit, and says that the script wrote the file.

Both excerpts were written again from the release 1.2 sign-off runs
(commit d369af8, runs 48 and 49). ``BUILD`` is the build folder of the
release run of d369af8, and ``PREFIX`` is its path up to the word
``build``, so that paths in the texts read ``build/signoff/...`` as before.

.. code-block:: sh

   python3 scripts/report_excerpt.py BUILD/signoff/mlse_tile/report.json \
       --title "Sign-off of the tile, ..." --run 48 --commit d369af8 \
       --strip PREFIX > runs/excerpts/mlse_tile_release_1_2.txt
   python3 scripts/report_excerpt.py BUILD/signoff/mlse_top/report.json \
       --title "Sign-off of the top, ..." --run 49 --commit d369af8 \
       --strip PREFIX > runs/excerpts/mlse_top_release_1_2.txt

Record 26 does not name the ``--strip`` prefix. The script as committed
before this change rebuilt both old excerpts byte for byte with this
prefix, so it was kept. A second run of each command gave the same file.

2. What the excerpts carry
==========================

The counts below are those of the two new excerpts. Items and figures
without a mode are those of checks that are not timed by mode (DRC, LVS,
grid, placement and others) and the run's summary figures.

.. table:: Checks and lines of each excerpt, runs 48 and 49

   ==========================  ===============  ===============
   Count                       Tile (run 48)    Top (run 49)
   ==========================  ===============  ===============
   checks in the report        34               34
   of them passed              28               30
   of them N/A                 6                4
   checks not run              0                0
   items in mode func          49               56
   items in mode shift         45               51
   items without a mode        150              166
   items in all                244              273
   figures func / shift        9 / 9            12 / 12
   figures without a mode      80               82
   notes                       30               31
   DRC rules with markers      8                15
   lines of the excerpt        426              471
   ==========================  ===============  ===============

The shift mode has fewer items than the functional one at both levels,
because sign-off searches crossings in ``func`` alone (2 items at each
level) and times the power workload in ``func`` (2 items in the tile, 3 at
the top). Every other check that works by mode has the same items in both.
The six N/A checks of the tile are frozen, macros, antenna, rebuilt, levels
and faults, and the top's four are frozen, antenna, rebuilt and faults.

.. table:: Excerpts before and after

   ==========================  ===============  ===============
   Figure                      Before           After
   ==========================  ===============  ===============
   checks shown                7 of 34          34 of 34
   item lines, tile            30               244
   item lines, top             32               273
   slack items per level       2 (func)         30 tile, 36 top
   figures shown               none             all
   ==========================  ===============  ===============

Some lines of the top's excerpt:

.. code-block:: text

   drc         -     pass   deck                         ran 258 rules; markers in build/signoff/mlse_top/drc/violations.txt
   drc         -     rule   V5.M6.AUX.2                  23629 markers, stock, not judged
   ir          -     pass   drop/VSS                     1.3394 % (at most 2), 9.38 mV at g_tile[1].u_tile (26.946, 154.71)
   electrical  shift pass   slew/shift/SS                0 pins over; worst rebuffer2664/A 0.3086 ns (at most 0.32)
   electrical  -     note   neither Liberty nor the SDC limits fanout
   slack       shift pass   setup/shift/SS               2.1141 ns (at least 0), scan_in[167] to u_event.g_queue[2].g_entry[3].word[11]$_DFF_P_/SI
   antenna     -     n/a                                 the kit has no antenna rules

3. Failures
===========

The script exits 1 with a message, and writes nothing on its standard
output, when it can't read what it needs. Each case below ran on a copy of
the top's report in a work folder outside the project, except the last,
which read the report of run 49 in place.

.. table:: Failure demonstrations

   =============================================  ====  =========================================================
   Input                                          Exit  Message
   =============================================  ====  =========================================================
   ``antenna`` section removed from report.json   1     ``report_excerpt: removed/mlse_top/report.json has no``
                                                        ``section for the check antenna, and its not_run list``
                                                        ``does not name it``
   report.json cut after 30,000 of 60,390 bytes   1     ``report_excerpt: can't parse``
                                                        ``truncated/mlse_top/report.json: Expecting value:``
                                                        ``line 1261 column 13 (char 30000)``
   no report.json                                 1     ``report_excerpt: no report at``
                                                        ``missing/mlse_top/report.json``
   a line of drc/violations.txt without its box   1     ``report_excerpt: drc/violations.txt line 500 is not a``
                                                        ``rule and a box: 'LIG.S.4-5 17.16 52.47'``
   report.json without drc/violations.txt         1     ``report_excerpt: drc ran, but its marker list``
                                                        ``drc/violations.txt is missing beside the report``
   the real report without ``--strip``            1     ``report_excerpt: an absolute path is left in the``
                                                        ``excerpt (...); add a --strip``
   =============================================  ====  =========================================================

4. Not checked
==============

The excerpts copy what sign-off wrote, and judge nothing again. Only
``report.json`` and the DRC marker list were read; the other files of the
check folders (the timing and IR files, ``power/instances.tsv``) are not
in the excerpts. The DRC deck ran on 36 of the tile's 50 windows and 138
of the top's 690, as sign-off's notes say, so the marker counts by rule
cover those windows only. Neither Liberty nor the SDC limits fanout, so
the reports hold no fanout figure. The kit has no antenna rules and no LVS
deck, so the antenna check is N/A and LVS traces metal to the cells' pins
without extracting devices.

The group of each check comes from a table in the script, taken from
sign-off 1.6d's list of a block's checks. A check that a later sign-off
adds makes the script fail until the table names it. The worst-items form
for a check of over 100 items was run only with a lower bound
(``--most-items 20``) on the top's report, and was not used in the
committed excerpts. The excerpts of earlier releases were not written
again and keep the old form. No run of the layout tool or of sign-off was
made for this record.
