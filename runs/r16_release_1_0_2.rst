.. ----------------------------------------------------------------------------
.. r16_release_1_0_2.rst  Clock gate checks, tile bench and ECO 1
.. ----------------------------------------------------------------------------

==============================
Runs 27 to 33: release 1.0.2
==============================

1. New checks
=============

Two survivors of the sign-off's mutant check, tile mutant 104 and top mutant
107, change the clock gating of idle logic and no port of the block in any
run. Release 1.0.2 adds two checks for them.

The clock gate check (``make gating-check``, testbench notes section 7) runs
the sign-off bench's twelve runs unchanged inside a harness that reads the
enables of all 89 clock gates. It holds each to the idle figures that
specification section 10.1 now states: a tile's root gate closed from the
34th cycle after its last guard beat, every top gate from the 4th cycle after
``STATUS.BUSY`` clears or an AXI request, and from the 6th after the resets.
Each figure is exact on the RTL, and a cycle less fails. The check passes on
the RTL with 1,234,020 tile cycles and 40,873 top cycles checked in about
3 s. It fails every run with mutant 104 and three runs with mutant 107, whose
seed unit stays in regeneration with its matrix gate open after a record of
no segment. The sign-off's design check refuses a bench that reaches inside
the design (``bench/inside`` in a trial run), so this check stands apart
from the sign-off's mutants.

The tile bench (``tb/mlse_tile_tb.sv``, testbench notes section 8) drives
one tile at its pins and runs in the tile's sign-off as an extra bench. Its
``+test=enable`` run catches mutant 104 in the sign-off's mutant check, which
now counts 30 of 30 and 19 of 20 for the tile.

2. Fault found and ECO 1
========================

The tile bench's ``+test=cutoff`` failed on the released RTL with 15 errors.
In the partial run on commit 705542e the tile's coverage and mutant checks
stopped on it:

.. code-block:: text

   error run: run test=cutoff of mlse_tile_tb does not pass: BENCH FAIL 15 errors in cutoff, after:
   ERROR cycle 33: enable low for 1 cycles after 3 beats and a stall of 0 cycles: sample_ready high
   from cycle 3 after the edge that samples enable low (edge 31), due from cycle 36

With ``enable`` low for one cycle in a segment, the tile accepts one more beat
at the next edge, as ``sample_ready`` was registered before the edge that
took ``enable`` low. The segment controller then starts a new segment with
that beat, with no seed and no drain, and a segment of 24 body beats gives 25
results. No record of the block reaches this, as a tile's ``enable`` falls
only when the record is done or with the tile's reset, but the tile breaks
its own specification. The failing run stays in the released configuration,
listed in ``signoff/pending``.

ECO 1 (``eco/README.rst``) drops that beat: ``ready_seen`` takes
``sample_ready & enable``. The released RTL and layout scripts stay as they
are. The patch goes to a copy of the RTL, and ``flow/eco_tile.tcl`` replaces
the AND2x2 in front of ``ready_seen`` by an AND3x1 of the same footprint,
name and place on the released routed tile, and reroutes its four nets. The
stage takes 2 s with no router violation. The tile's ECO run shows 1 cell
resized, 0 added, removed or moved and 4 nets rerouted, and its equivalence
and RTL checks prove the edited netlist equal to the patched RTL.

3. Runs
=======

.. table:: Runs of this release

   ====  ======  ========  ======================================  ==============================================
   Run   Level   Commit    What                                    Result
   ====  ======  ========  ======================================  ==============================================
   27    top     3a30337   bench, coverage, mutants                pass, 30 of 30 and 19 of 20, as release 1.0.1
   28    tile    df96eb2   ECO 1, whole sign-off with --record     SIGNOFF PASS, 28 checks
   29    top     df96eb2   ECO 1, whole sign-off with --record     29 checks pass, frozen refused (see below)
   30    tile    df8ed4f   make signoff, released configuration    SIGNOFF OPEN, coverage and mutants on the
                                                                   cut-off run, as listed
   31    top     df8ed4f   make signoff, released configuration    SIGNOFF OPEN, levels, as listed
   32    tile    df8ed4f   make signoff, ECO 1                     SIGNOFF PASS, 29 checks
   33    top     df8ed4f   make signoff, ECO 1                     SIGNOFF PASS, 30 checks
   ====  ======  ========  ======================================  ==============================================

Run 29 failed only the frozen check, which refuses a start that is the final
layout itself. The top's layout after ECO 1 is the released file, so its
configuration has no frozen table since commit df8ed4f.

4. Release run
==============

Runs 30 to 33 are ``make signoff`` in a fresh clone of commit df8ed4f, with an
empty build and a clean environment. It rebuilt both released levels from
synthesis, ran ECO 1 on the released tile and took the top with the new
tiles, and ended with exit code 0 after 46.3 minutes. The lines below are
from its log.

.. code-block:: text

   SIGNOFF OPEN mlse_tile (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mlse_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed on the released levels (bit-sliced sites,
floorplan, scan shift, four-state, counter limits, clock gates, mutant
proof, power ratio, flat timing, clock skew) and on the ECO's levels
(``make eco-checks``: cell mix, scan shift of both levels, four-state and
clock gates on the patched RTL, power ratio, flat timing). The hand-off
views of both were written. The ECO's DEF and GDS at both levels had the same
checksums as those of the working build.

``runs/excerpts/*_release_1_0_2.txt`` hold the slack, frozen, equivalence,
bench, mutant, coverage and levels items of the four reports, written by
``scripts/report_excerpt.py``.

.. table:: Figures against release 1.0.1

   ==================================  ====================  ====================
   Figure                              Runs 25, 26 (1.0.1)   Runs 32, 33 (ECO 1)
   ==================================  ====================  ====================
   tile setup / hold                   +35.4 / +10.2 ps      +35.4 / +10.2 ps
   top setup / hold                    +49.9 / +8.7 ps       +49.9 / +8.7 ps
   flat setup / hold                   +29.0 / +9.0 ps       +26.7 / +9.0 ps
   power, sustained workload           151.3 mW              151.3 mW
   static IR drop, top VDD / VSS       1.40% / 1.54%         1.40% / 1.54%
   tile mutants, all / control         30 of 30, 18 of 20    30 of 30, 19 of 20
   top mutants, all / control          30 of 30, 19 of 20    30 of 30, 19 of 20
   tile lines / branches covered       100% / 100%           100% / 100%
   top lines / branches covered        99.7% / 99.4%         99.7% / 99.4%
   idle ratio, tile / top / block      5.4 / 11.6 / 5.7%     5.4 / 11.6 / 5.7%
   ==================================  ====================  ====================

The flat setup figure fell on the same path, from tile 11's last survivor
register to ``scan_out[133]``. The mean clock arrival that the output budget
counts from moved by 0.03 ps, so the flat check took another reference
register, whose reconvergence credit is 9.7 ps smaller (15.5 ps against
5.8 ps). The path's own delays did not change.

Not covered by this release: a proof of top mutant 107, which the sign-off
still counts as a survivor; the scan ports in the bench (held at 0, covered
by the scan shift check); ``TILES`` other than 12.
