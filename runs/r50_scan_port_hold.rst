.. ----------------------------------------------------------------------------
.. r50_scan_port_hold.rst  Record 50: hold at the scan ports from the shift edge
.. ----------------------------------------------------------------------------

===========================================================
Record 50: hold at the scan ports from the shift edge
===========================================================

1. Summary
==========

Every port of the top is timed for hold against the earliest time at which
its neighbour can change it. The functional ports have a minimum delay of
0 ps (integration notes, section 8), but ``scan_in`` and ``scan_out`` had
their input and output delays set without ``-min`` or ``-max``, so their
minimum was half the period (435 ps in ``func``, 2,500 ps in ``shift``), in
the SDC that the flow, sign-off, flat timing and the hand-off views read,
and in sign-off's port settings (``[50, 50]``). A scan source on the shift
clock changes ``scan_in`` shortly after the shift edge, which that minimum
did not examine.

Commit 743914e gives both port groups a 0 ps minimum in both modes and keeps
half the period as the maximum. Release 2.3's layout fails hold against it
at 16 to 24 scan inputs (run 132). The top laid out again with it passes
sign-off but keeps 1.6 ps at SS on one scan input and fails flat timing
there by 1.1 ps (run 133). With a further hold session at the slow corner
alone in routed repair (commit c9ea11c) the top gives SIGNOFF PASS with
every scan port's hold met at SS, TT and FF in both modes, and every own
check passes (run 134). ``make signoff`` from a clean clone of commit
2647196 rebuilt it byte for byte and signed off both levels (runs 135 and
136). The tile is release 2.3's, byte for byte.

2. Release 2.3's layout against the 0 ps minimum (run 132)
==========================================================

Run 132 is sign-off's slack, sdc and constrained checks on release 2.3's
layout, rebuilt from commit 3ab3e98 with final files byte for byte those
of runs 130 and 131 (record 49), with the constraints of commit 743914e.
The sdc and constrained checks passed and slack failed on hold alone, at
the scan inputs only. The scan outputs met hold, their bits leaving at least
50.48 ps after the shift edge at FF. Flat timing (``scripts/flat_timing.py``)
on the same layout read the same ends.

.. table:: Scan inputs' hold on release 2.3's layout with a 0 ps minimum (run 132)

   ================  ======================  ==================  ==========================================
   Timing            Scan inputs that miss   Worst hold (ps)     Worst path
   ================  ======================  ==================  ==========================================
   sign-off, SS      16 of 172               -37.35              ``scan_in[147]`` to a flop of ``u_seed``
   sign-off, TT      22 of 172               -31.74              ``scan_in[147]`` to a flop of ``u_seed``
   sign-off, FF      24 of 172               -27.52              ``scan_in[4]`` to tile 0's ``scan_in[4]``
   flat, netlists    -                       -41.38 at SS,       worst into a tile: ``scan_in[4]`` into
                                             -23.22 at FF        tile 0, -25.92 at SS and -23.22 at FF
   flat, views       -                       -37.87 at SS,
                                             -27.51 at FF
   ================  ======================  ==================  ==========================================

The figures are the same in ``func`` and ``shift``, since both modes time
the scan inputs with the same delays. The sign-off excerpt is
``runs/excerpts/r50_signoff_run132.txt``, the scan ports by mode and corner
``runs/excerpts/r50_scan_ports_run132.tsv`` (``scripts/scan_port_hold.py``)
and flat timing ``runs/excerpts/r50_flat_timing_run132.txt``.

3. Layouts
==========

Each layout ran the flow with 8 threads from the floorplan, on the tile
views of release 2.3. The stages up to the scan gate step
(``4_2_scan_gate``) are release 2.3's byte for byte, since the minimum
delays first act in the repair behind the clock tree.

.. table:: Layouts of the top with the scan ports' 0 ps minimum

   ===  =======  ==============================================  ==========================================  ==========
   Run  Commit   Change                                          Result                                      Outcome
   ===  =======  ==============================================  ==========================================  ==========
   133  743914e  0 ps minimum at ``scan_in`` and ``scan_out``;   sign-off slack passes, hold +1.62 ps at SS   not kept
                 routed hold repair keeps 3 ps at the scan       at ``scan_in[158]`` into
                 ports, as at the other ports                    ``u_count.snapshot_confusion[1][9]``;
                                                                 flat timing fails, -1.13 ps (netlists) and
                                                                 -1.58 ps (views) at SS on that end
   134  c9ea11c  as 133, and routed repair repairs hold again    SIGNOFF PASS (29 checks, the lock not        adopted
                 in a session of the slow corner alone           compared in a clone outside the project's
                                                                 folder); flat timing and every own check
                                                                 pass
   ===  =======  ==============================================  ==========================================  ==========

The hold repair behind the clock tree and on global routes, with both
corners loaded, padded the scan inputs that the minimum exposed: 30 hold cells stood on the
scan inputs' routes after the clock tree step, 33 after global route and 40
on the final layout, against none in release 2.3
(``scripts/hold_cells_by_stage.py --port-prefix scan_in``). Routed hold
repair runs at the fast corner alone, where run 133's ``scan_in[158]``
read 8.0 ps at sign-off, above the ports' 3 ps margin, while it read 1.6 ps
at SS. Its register, ``u_count.snapshot_confusion[1][9]``, is clocked later
than the mean arrival that the port budgets count from, and that gap grows
with the slow corner's delays while the port's own path is short. Of the 172
scan inputs, two read less hold at SS than at FF on run 133's layout (by up
to 6.3 ps), and twelve on release 2.3's. Raising the ports' margin at FF
would have padded every scan input near it for the sake of these ends, so
routed repair now runs a hold session of the slow corner alone after the
fast one, with the same margins, where a level's settings ask for it
(``route_hold_slow_ports``, the top only). On run 134 that session read
-2.6 ps against the margins before it, added one cell and left 10.2 ps.
The tile's routed repair ran again with the new script and wrote the same
files byte for byte.

4. Figures
==========

Sign-off's figures come from run 134, the own checks' from the same
layout, against release 2.3's runs 129 to 131.

.. table:: The top of run 134 against release 2.3

   =========================================  ====================  ====================
   Figure                                     Release 2.3           Run 134
   =========================================  ====================  ====================
   sign-off setup / hold                      +10.48 / +3.00 ps     +10.79 / +3.17 ps
   scan inputs' hold, SS / TT / FF            (435 ps minimum)      +20.89 / +12.86 /
                                                                    +5.48 ps
   scan outputs' hold, FF (``shift``)         (2,500 ps minimum)    +38.63 ps
   scan outputs change after the shift edge   -                     46.63 ps (FF) to
                                                                    537.14 ps (SS)
   scan inputs' setup, ``shift`` / ``func``   -                     +2,109.36 / +44.36 ps
   at SS
   minimum-period slack, tile clock           +2.819 ps             +2.819 ps
   flat, netlists: setup / hold               +2.82 / +2.25 ps      +2.82 / +2.32 ps
   flat, views: setup / hold                  +10.34 / +2.98 ps     +10.74 / +3.12 ps
   flat hold at SS, netlists                  -                     +12.54 ps
   block power, sign-off                      158.30 mW             158.3 mW
   top's own power, sign-off by instance      7.376 mW              7.378 mW
   top's own power, power script              7.376 mW              7.377 mW
   top's idle ratio / block's                 12.67% / 5.99%        12.70% / 5.99%
   top's spare cost                           0.37 points           0.37 points
   block power at 952 ps, power script        145.10 mW             145.10 mW
   top's SLVT share                           4.01%                 4.29%
   top's cells                                31,159                31,197
   top's cell area                            4,944.8 um2           4,947.1 um2
   hold cells (tree / global route / routed)  1,131 / 99 / 25       1,163 / 95 / 34
   hold cells in all, area                    1,255, 106.26 um2     1,292, 109.16 um2
   hold cells on the scan inputs' routes      0                     40, 3.27 um2
   ``clk`` to ``axi_clk`` skew, SS / FF       12.54 / 13.03 ps      15.04 / 15.51 ps
   AXI outputs' hold, every candidate         +15.83 ps             +17.23 ps
   ``scan_en`` to a scan output at SS         938.93 ps             902.62 ps
   IR drop                                    1.33%                 1.33%
   =========================================  ====================  ====================

The top's own power rose by 0.002 mW and stays under its 7.39 mW target, by
0.012 mW. The scan inputs are held constant in the workload, so their hold
cells draw leakage alone. The AXI reference register of the constraints is
now ``u_regs.irq_enable_dropped`` (0.01 ps from the mean at FF), and the
widest drop from its reading to another candidate is 0.79 ps, on an AXI
input. The hand-off LEF views of both levels are byte for byte release
2.3's, and the hand-off SDCs of the top carry the 0 ps minimum at every
scan port. The chain order comparison (``scripts/chain_order.py``) finds
all 172 chains of run 134 in the order of release 2.3's final DEF, so scan
patterns of release 2.3 fit.

The sign-off excerpt of run 134 is ``runs/excerpts/r50_signoff_run134.txt``,
the scan ports ``runs/excerpts/r50_scan_ports_run134.tsv``, the hold cells
by stage and unit ``runs/excerpts/r50_hold_cells_run134.txt``, flat timing
``runs/excerpts/r50_flat_timing_run134.txt`` and the AXI ports against every
candidate ``runs/excerpts/r50_axi_references_run134.txt``.

5. Sign-off from a clean clone
==============================

``make signoff`` ran on a fresh clone of commit 2647196, with an empty
``build/`` and an empty ``HOME``, and exited 0 after 39.9 minutes. It built
both levels from the RTL, signed off the tile (run 135, SIGNOFF PASS, 28
checks passed) and the top (run 136, SIGNOFF PASS, 30 checks passed, the
lock among them), ran every own check and wrote the hand-off views of both
levels. Its final DEF, netlist, SPEF and GDS of both levels are byte for
byte those of run 134, and the tile's those of release 2.3 (record 49). The
hand-off LEF views of both levels are byte for byte release 2.3's. The
SHA-256 sums of the top's final files begin as below.

.. table:: Final files of the top (runs 134 and 136)

   ================  ===================
   File              Top
   ================  ===================
   ``6_final.def``   5e7ac220b576a61d…
   ``6_final.v``     6fee47ff15b96c6f…
   ``6_final.spef``  089725042faa00fd…
   ``6_final.gds``   07f37428755c1032…
   ================  ===================

The report excerpts are ``runs/excerpts/mlse_tile_scan_hold.txt`` and
``runs/excerpts/mlse_top_scan_hold.txt``, written by
``scripts/report_excerpt.py``.

``.ci/run`` passed on a fresh clone of commit 2647196 in 10.4 minutes, with
both levels through final layout, the early and routed sign-off checks, the
floorplan check and the equivalence proofs of both final netlists
(EQUIVALENT). Its final DEF of the top is byte for byte that of run 136.

6. Checks seen to fail
======================

``scripts/scan_port_hold.py`` stopped on a missing timing table, on a mode
whose scan outputs have no timed end when that mode is not listed as
holding them constant, and on scan output ends in a mode listed as holding
them constant (``--modes shift --constant-outputs shift`` on run 132's
tables). ``scripts/hold_cells_by_stage.py --port-prefix`` stopped on a
prefix that names no port.

7. Not checked
==============

The scan inputs' hold was not simulated with a scan source that changes
them at the shift edge: the scan shift check changes the scan inputs at the
falling clock edge, in a simulation without cell delays, so it does not
exercise hold at these ports. The tile's own scan pins keep their minimum of half the period
inside the block, where the top's paths to them are timed flat.
