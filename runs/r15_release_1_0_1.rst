.. ----------------------------------------------------------------------------
.. r15_release_1_0_1.rst  Release run of commit 2e07803
.. ----------------------------------------------------------------------------

=====================================
Runs 23 to 26: release 1.0.1
=====================================

Release 1.0.1 changes no design file, constraint or layout script against
release 1.0. It adds tests for the holes that release 1.0 left open. The
bench now holds the block to exact latencies, which the specification's
operating figures state. The event word of a beat is due 13 cycles after its
deciding beat, ``DONE`` follows the last guard beat by 39 cycles and ``irq``
by 40 or 41, and a command acts 3 cycles after its write. Two runs gained
cases. ``+test=registers`` clears DONE at six offsets around the completing
cycle, one of them in that cycle, and ``+test=reset_clk`` reads
``ALPHA_STATUS`` after ``rst_n`` alone. A test of its own (``make
counter-limits``) deposits the counters just below their limits and carries
them across by real events. ``make proof-mutants`` proves tile mutant 100
unable to change any output under resets of the specification's length. No
new test failed on the released design, so no ECO was needed.

Runs 23 and 24 are the partial sign-off of bench, coverage and mutants on
commit 621fd91. Runs 25 and 26 are ``make signoff`` in a fresh clone of commit
2e07803, with an empty build and a clean environment, which ended with exit
code 0 after 23.6 minutes. A ``make signoff`` on 621fd91 gave the same
verdicts and figures. The lines below are from its log.

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_bitslice: 472 of 472 registers at their sites, 0 misses
   check_floorplan: 0 misses
   COUNTER LIMITS PASS
   tile_mutant prove mutant 100: PASS (exit 0) in 36 s
   PROOF PASS
   flat timing PASS
   clock skew PASS

``runs/excerpts/mlse_tile_release_1_0_1.txt`` and
``runs/excerpts/mlse_top_release_1_0_1.txt`` hold the slack, bench, mutant and
coverage items of both reports. The functional figures are listed below.

.. table:: Functional figures against release 1.0

   ==================================  ====================  ====================
   Figure                              Runs 21, 22 (1.0)     Runs 25, 26 (1.0.1)
   ==================================  ====================  ====================
   tile mutants, all                   29 of 30 (96.7%)      30 of 30 (100%)
   tile mutants, control               18 of 20 (90%)        18 of 20 (90%)
   top mutants, all                    30 of 30 (100%)       30 of 30 (100%)
   top mutants, control                19 of 20 (95%)        19 of 20 (95%)
   tile lines / branches covered       100% / 100%           100% / 100%
   top lines / branches covered        99.7% / 99.4%         99.7% / 99.4%
   longest bench run                   42,922 cycles         42,922 cycles
   bench, all twelve runs              about 2.0 s           about 1.6 s
   ==================================  ====================  ====================

Tile mutant 7, which inverts the clock of the root clock gate, is now caught,
in run 25 by ``+test=workload``. Its copy of the RTL fails 10 of the 12 runs.
The tile's survivors are 100, now proved unable to change any output, and
104, which is not proved. The top's survivor is 107, also not proved. The
testbench notes give the reading of each (Allspice-MLSE testbench, section
3), and the proof note gives the proof and what it does not cover (Proofs of
surviving mutants).

The timing, power and IR figures did not move, and the record check passed
against ``runs/signoff.csv`` at both levels, so the file was not written
again. The final DEF and GDS of both levels had the same checksums as the
release 1.0 build. ``make ci`` passed on 2e07803 in a fresh clone under a
clean environment in 9.7 minutes, with the counter-limit test and the mutant
proof.

Not covered by this release: the scan ports in the bench (held at 0, covered
by the scan shift check), ``TILES`` other than 12, and proofs of mutants 104
and 107.
