.. ----------------------------------------------------------------------------
.. README.rst  Functional ECOs on the released layout
.. ----------------------------------------------------------------------------

===========================
Allspice-MLSE ECOs
===========================

1. Method
=========

The RTL in ``rtl/`` and the layout scripts of release 1.0.1 stay as they
are, so that ``make`` still rebuilds the released databases. Each ECO is a
patch to the RTL in this folder and a scripted stage on the released routed
database.

   ====================================  =============================================================
   Step                                  What make does
   ====================================  =============================================================
   ``eco-source``                        copies ``rtl/`` to ``build/eco/source/rtl`` and applies every
                                         ``eco/*.patch`` to the copy with ``patch -p1``
   ``eco-tile``                          runs ``flow/eco_tile.tcl`` on ``build/mlse_tile/6_final.odb``,
                                         then synthesizes the patched tile and writes the ECO's final
                                         database, netlist, parasitics, GDS and views under
                                         ``build/eco/mlse_tile`` with the release's own rules
   ``eco-top``                           takes the released top layout into ``build/eco/mlse_top`` and
                                         writes its GDS with the ECO's tiles merged in
   ``eco-views``                         writes the hand-off views of both levels under ``build/eco``
   ====================================  =============================================================

The synthesized netlist of the patched RTL is not placed. It is the reference
that the sign-off's equivalence check holds the edited layout to, and the
sign-off's RTL check holds that layout to the patched RTL. Each level has a
sign-off configuration of its own (``signoff/mlse_tile_eco.toml`` and
``signoff/mlse_top_eco.toml``) with the release's settings and limits and
the ECO's files. The tile's has a ``[frozen]`` table that compares the ECO's
layout with the released one. The top's layout is the released file itself,
which the frozen check refuses to compare with itself, so the top's has none.

   ==========================  ==========================================================
   Target                      What it runs
   ==========================  ==========================================================
   ``bench-tile-eco``          bench, coverage and mutants of the ECO's tile
   ``ci-eco``                  the ECO's layout, its equivalence proof and its routed and
                               frozen checks, in CI
   ``eco-checks``              the project's own checks that the ECO's netlist and RTL
                               can move
   ``make signoff``            the released levels, then the ECO's levels, each whole
   ==========================  ==========================================================

2. ECO 1: beat after a cut-off segment
======================================

2.1 Fault
---------

At a tile's own pins, ``enable`` that falls for one cycle while a segment is
open lets the tile accept one more beat at the next edge, because
``sample_ready`` was registered before the edge that took ``enable`` low.
The released segment controller then takes that beat as the first beat of a
new segment, with no seed in its slot, no check of the broadcast round and
no drain of the segment that was cut off. A segment of 24 body beats then
gives 25 results. Where ``enable`` stays low for longer, the beat holds the
drain off by one more cycle. The tile's own testbench finds both in
``+test=cutoff`` (15 errors on the released RTL).

In the block, a tile's ``enable`` is the column copy of ``STATUS.BUSY``. It
falls at the end of a record, when every segment is done, or with the tile's
own reset, so no record of the block can reach the fault.

2.2 Change
----------

``ready_seen`` in ``tile_segment`` takes ``sample_ready & enable`` instead of
``sample_ready``, so a beat accepted at the edge after ``enable`` is sampled
low is dropped (``eco/tile_cut_beat.patch``). In the released netlist
``ready_seen``'s D pin is driven by an AND2x2 of ``sample_ready`` and the
reset term. ``flow/eco_tile.tcl`` finds that gate, the ``enable_q`` flop and
the inverter behind its QN output by query, replaces the AND2x2 by an
AND3x1 of the same footprint under the same name and in the same place, with
the registered enable as its third input, and reroutes the four nets on its
pins with incremental global routing and detailed routing. No other cell
moves.
