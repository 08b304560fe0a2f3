.. ----------------------------------------------------------------------------
.. specification.rst  Allspice-MLSE block specification
.. ----------------------------------------------------------------------------

=====================================
Allspice-MLSE block specification
=====================================

1. Design
=========

Allspice-MLSE is the compliance decoder of a sampling-oscilloscope acquisition
ASIC. After a capture, it decodes the stored PAM4 record against the known test
pattern with a maximum-likelihood sequence estimator and counts symbol errors.

The block is built as two hardened levels on ASAP7. The tile level
(``mlse_tile``) is one decoder, laid out once and placed twelve times. The top
level (``mlse_top``) holds the tile instances, the AXI4-Lite register file and
the logic shared by all tiles. Both levels close at 870 ps (1.149 GHz) at the
SS corner (0.63 V, 100 C).

Each tile accepts one beat of two samples per cycle and never stalls while a
record runs, so twelve tiles sustain 24 symbols per cycle, or 27.6 GSym/s. The
tile count is the parameter ``TILES`` of ``mlse_top``, planned at 12 and
accepted from 7 to 12. No SRAM macro is used.

The data flow of one tile is shown below. The top sends each tile the record
settings, the expected levels of the current round and one pattern seed per
segment, and collects results, LMS votes and error events.

.. code-block:: text

   sample stream -> segment control -> FFE -> branch metrics -> ACS -> survivors -> checker -> results
                                        |                                                  ^
                                        +--------------- reference and LMS vote ----------+

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks. Their names are used in the RTL, the SDC and the
sign-off limits.

.. table:: Clocks

   ============  ===========  ========  ======================  ==============================================
   Name          Kind         Period    Uncertainty setup/hold  Domain
   ============  ===========  ========  ======================  ==============================================
   ``clk``       input port   870 ps    30 / 8 ps               tiles and all top logic except the register file
   ``axi_clk``   input port   1,740 ps  60 / 60 ps              AXI4-Lite slave, register file, interrupt
   ============  ===========  ========  ======================  ==============================================

``axi_clk`` is divided by two from the source of ``clk`` outside the block. Its
rising edges must coincide with every other rising edge of ``clk`` at the
block's pins. Both clocks are defined on their ports with a common time origin,
so every path between them is timed as a synchronous path of one ``clk``
period. No signal between the two domains passes a synchronizer.

The same layout also runs with ``clk`` at 952 ps (1.05 GHz) and ``axi_clk``
at twice that period, where it sustains 25.2 GSym/s. Every path that meets
870 ps meets 952 ps, since every budget inside the block grows with the period
and the port budgets stay fixed (section 3.1). Sign-off therefore times the
block at 870 ps only.

2.2 Transfers between the clocks
--------------------------------

At the 2:1 ratio a one-cycle ``clk`` pulse is missed by ``axi_clk`` in half
the cases, and a one-cycle ``axi_clk`` strobe is seen by two ``clk`` edges.
The following two rules therefore hold for every signal between the domains.

* A signal from ``clk`` to ``axi_clk`` is a level that stays set until the AXI
  side clears it (record done, dropped events).
* A command from ``axi_clk`` to ``clk`` (start, clear, snapshot, done clear) is
  a toggle register in the ``axi_clk`` domain. The ``clk`` side keeps a copy of
  each toggle and issues exactly one ``clk`` pulse when the toggle differs from
  its copy.

While either domain is in reset, the ``clk`` side loads its copy from the
toggle and issues no pulse. The synchronized ``axi_clk`` reset is visible to
the ``clk`` side no later than the toggle's change at that reset, because the
toggle register takes its reset one ``axi_clk`` edge after the synchronizer
output asserts. A reset of one domain alone therefore never creates a command.

Settings and counters that are read across the boundary (record settings,
counter snapshots) are held stable by the writing side while the reading side
uses them.

2.3 Resets
----------

Both resets are asynchronous, active low, at the pins. Each one passes a
two-stage synchronizer (wrapper ``reset_sync``) in its own domain, and every
register uses a synchronous reset from that output or from a later
distribution stage. Data-path registers that are qualified by a valid bit
carry no reset.

The ``clk`` reset is distributed in the following stages.

.. table:: Stages of the ``clk`` reset

   =====================  ======================================  =============================================
   Stage                  Register                                Resets
   =====================  ======================================  =============================================
   synchronizer output    ``reset_sync`` in ``mlse_top``          holds the AXI ready outputs low
   hold stages 1 to 4     ``mlse_top``                            the top's ``clk`` logic after stage 4
   column stage           ``top_fanout``, free-running clock      drives each tile's ``rst_n`` pin
   tile stage             tile pin register, free-running clock   the whole tile
   =====================  ======================================  =============================================

The four hold stages delay the reset of the top's ``clk`` logic until the AXI
ready outputs are low at the ports, so that no AXI transfer is accepted after
the logic behind it has entered reset. Release follows the same stages. The AXI
slave keeps its ready outputs low while the ``axi_clk`` reset, the ``clk``
synchronizer output or the top's copy of the tile stage is asserted.

Every clock gate of both levels is forced open while its domain's reset stage
is asserted, so gated registers always receive clock edges during reset. The
reset distribution registers run on the free clock. The clock gates that the
layout places in front of the top's spare flops are open in reset as well.
Each far gate is open while its column stage is asserted, and
``axi_clk_spare_gate`` while the output stage of the ``axi_clk`` reset
synchronizer is asserted (section 12.3).

The minimum reset lengths are given below. They cover the synchronizer, all
distribution stages, the clock gates and the clearing of every gated register.

.. table:: Minimum reset lengths

   ===============  ========================  =============================================================
   Reset            Minimum length            Derivation
   ===============  ========================  =============================================================
   ``rst_n``        16 ``clk`` cycles         2 synchronizer + 4 hold + 1 column + 1 tile + 1 clock gate
                                              + 1 register stage, 10 cycles, rounded up with margin
   ``axi_rst_n``    8 ``axi_clk`` cycles      2 synchronizer + 1 register stage, rounded up with margin
   ===============  ========================  =============================================================

What each reset does alone is listed below.

.. table:: Effect of each reset

   =============  ========================================================================================
   Reset          Effect
   =============  ========================================================================================
   ``rst_n``      The ``clk`` domain returns to idle. A running record is abandoned, the counters
                  with ``STATUS.DROPPED``, the snapshot, record-done flag, LMS state and event queues
                  are cleared, and ``event_valid`` is low. Every ``sample_ready`` is low from at most
                  12 ``clk`` cycles after ``rst_n`` falls. The AXI registers keep their values. The
                  AXI ready outputs are low from the third ``axi_clk`` edge after ``rst_n`` falls
                  until at most 24 ``clk`` cycles after it rises.
   ``axi_rst_n``  The AXI slave and the register file return to their reset values, both bits of
                  ``IRQ_ENABLE`` among them, outstanding responses are dropped and ``irq`` is low. A
                  running record continues undisturbed with the settings copied at its start. A
                  record-done flag set before or during the reset is still pending after it, and
                  ``STATUS.DROPPED`` keeps its value. No command is created.
   both           Both of the above.
   =============  ========================================================================================

2.4 Modes
---------

Two modes are signed off. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both clocks run at 5 ns (200 MHz) with their rising
edges together, because the chain of the ``axi_clk`` domain is timed at its
pins against ``clk``. Capture uses the
functional clocks and is covered by ``func``. The layout flow's SDC leaves
``scan_en`` free, because a clock gate whose test enable is held at 1 passes
no edge in the timer and its registers would get no shift repair. The sign-off
modes set it by case analysis.

3. Ports
========

3.1 Top-level ports
-------------------

The top-level ports are listed below. T is ``TILES`` and C is 12T + 28, the
number of scan chains (12 in each tile and 28 in the top's own logic). Budgets
apply in ``func`` and count from the mean clock arrival at the port registers.
Input ports have a driver of ``BUFx2_ASAP7_75t_L`` and outputs a load of
5 fF.

.. table:: Top-level ports

   =====================  ===  ======  ==================  =========  ===============
   Port                   Dir  Width   Edge                Clock      In/out delay
   =====================  ===  ======  ==================  =========  ===============
   ``clk``                in   1       north, centre
   ``rst_n``              in   1       north, centre       async
   ``axi_clk``            in   1       north, centre
   ``axi_rst_n``          in   1       north, centre       async
   ``sample_valid``       in   T       south, tile order   clk        350 ps
   ``sample_last``        in   T       south, tile order   clk        350 ps
   ``sample_data``        in   16T     south, tile order   clk        350 ps
   ``sample_ready``       out  T       south, tile order   clk        350 ps
   ``s_axi_awvalid``      in   1       north               axi_clk    950 ps
   ``s_axi_awaddr``       in   12      north               axi_clk    950 ps
   ``s_axi_awready``      out  1       north               axi_clk    950 ps
   ``s_axi_wvalid``       in   1       north               axi_clk    950 ps
   ``s_axi_wdata``        in   32      north               axi_clk    950 ps
   ``s_axi_wstrb``        in   4       north               axi_clk    950 ps
   ``s_axi_wready``       out  1       north               axi_clk    950 ps
   ``s_axi_bvalid``       out  1       north               axi_clk    950 ps
   ``s_axi_bresp``        out  2       north               axi_clk    950 ps
   ``s_axi_bready``       in   1       north               axi_clk    950 ps
   ``s_axi_arvalid``      in   1       north               axi_clk    950 ps
   ``s_axi_araddr``       in   12      north               axi_clk    950 ps
   ``s_axi_arready``      out  1       north               axi_clk    950 ps
   ``s_axi_rvalid``       out  1       north               axi_clk    950 ps
   ``s_axi_rdata``        out  32      north               axi_clk    950 ps
   ``s_axi_rresp``        out  2       north               axi_clk    950 ps
   ``s_axi_rready``       in   1       north               axi_clk    950 ps
   ``irq``                out  1       north               axi_clk    950 ps
   ``event_valid``        out  1       east                clk        470 ps
   ``event_data``         out  32      east                clk        470 ps
   ``event_ready``        in   1       east                clk        470 ps
   ``scan_en``            in   1       west                both       shift mode
   ``scan_in``            in   C       west                both       shift mode
   ``scan_out``           out  C       west                both       shift mode
   =====================  ===  ======  ==================  =========  ===============

Tile k takes bit k of ``sample_valid``, ``sample_last`` and ``sample_ready``
and bits [16k+15:16k] of ``sample_data``. The budgets of ``sample_ready`` and
``event_ready`` are not in the requirements and are set equal to the other
ports of their interface, since each belongs to the same neighbour.

The budgets are fixed in ps and do not follow the period. At the 1,740 ps
period of ``axi_clk``, the AXI4-Lite and ``irq`` paths therefore have
1,740 - 950 - 60 = 730 ps inside the block, after the 60 ps uncertainty.

3.2 Tile ports
--------------

Every tile port is in the ``clk`` domain and is registered at the tile's pins.
The tile SDC sets each input and output delay to half the period (435 ps),
which leaves the top its share of every path between a top register and a
tile register. The delays count from the mean clock arrival at the tile's
registers.

.. table:: Tile ports

   ====================  ===  =====  =====  ==========================================================
   Port                  Dir  Width  Edge   Meaning
   ====================  ===  =====  =====  ==========================================================
   ``clk``               in   1      north  core clock
   ``rst_n``             in   1      north  synchronous reset from the top's column stage, active low
   ``scan_en``           in   1      north  scan shift enable
   ``scan_in``           in   12     north  scan chain inputs
   ``scan_out``          out  12     north  scan chain outputs
   ``sample_valid``      in   1      south  beat valid
   ``sample_last``       in   1      south  the beat is the segment's guard beat
   ``sample_data``       in   16     south  two signed 8-bit samples, [7:0] earlier
   ``sample_ready``      out  1      south  the tile accepts a beat in this cycle
   ``enable``            in   1      north  record active
   ``pattern_sel``       in   1      north  0 for PRBS13Q, 1 for PRBS31Q
   ``coef``              in   40     north  FFE coefficients, c\ :sub:`k` in [8k+7:8k]
   ``levels``            in   128    north  expected levels, E(s,p) in [8(4s+p)+7 : 8(4s+p)]
   ``levels_round``      in   2      north  round of the broadcast levels, modulo 4
   ``levels_valid``      in   1      north  the broadcast holds valid levels
   ``levels_taken``      out  1      north  one-cycle pulse, the tile took the levels for a segment
   ``seed``              in   31     north  pattern seed, shared by all tiles
   ``seed_valid``        in   1      north  one-cycle pulse, load ``seed`` into the next-seed register
   ``seed_taken``        out  1      north  one-cycle pulse, the next-seed register was emptied
   ``result_valid``      out  1      north  one decided body beat
   ``result_expected``   out  4      north  reference symbols, [1:0] earlier
   ``result_decided``    out  4      north  decided symbols, [1:0] earlier
   ``vote_valid``        out  1      north  LMS vote of one body beat
   ``vote``              out  3      north  signed sum of the beat's two symbol votes
   ``vote_last``         out  1      north  with ``vote_valid``, the segment's last vote
   ``event_valid``       out  1      north  error event
   ``event_data``        out  28     north  event word, section 8.3
   ``segment_done``      out  1      north  one-cycle pulse after the segment's last result
   ====================  ===  =====  =====  ==========================================================

The ``sample_*`` ports follow the valid/ready rule: a beat is accepted at a
rising edge of ``clk`` where ``sample_valid`` and ``sample_ready`` are both
high. ``sample_data`` and ``sample_last`` are read only in that cycle.

The ``scan_out`` pins are the one exception to half the period. The chains of
the far tiles end at the block's ``scan_out`` pins on the west edge, so the
top needs its route across the die on top of its own half of the period. The
maximum output delay at each tile ``scan_out`` pin is therefore half the
period plus 215 ps (``scan_out_route`` in the tile SDC). The minimum output
delay stays at half the period, as at every other pin. The split is derived below from
figures measured on the release 1.1 layout (Release 1.1 layouts timed at
870 ps, section 3).

.. table:: Budget at a tile ``scan_out`` pin

   =====================================================  ======  ===================================================
   Item                                                   Figure  Derivation
   =====================================================  ======  ===================================================
   top's route, far tile's ``scan_out`` pin to west edge  180 ps  177 ps at SS on the release 1.1 layout, rounded up
   tiles' clock arrival behind the top's mean reference   35 ps   about 33 ps on the release 1.1 layout, rounded up
   top's share beyond its half of the period              215 ps  180 + 35
   top's half of the period at the block's pins           435 ps  870 / 2
   tile's share after its clock reference                 190 ps  870 - 30 - 435 - 215, after 30 ps setup uncertainty
   maximum output delay at a tile ``scan_out`` pin        650 ps  435 + 215
   =====================================================  ======  ===================================================

A tile path that takes its whole 190 ps, clocked 35 ps behind the top's
reference and followed by the 180 ps route, reaches the block's pin 405 ps
after that reference, which is the 870 - 30 - 435 ps that the block's own
output delay allows. At 952 ps the same 215 ps leaves the tile
952 - 30 - 476 - 215 = 231 ps. The tile SDC adds the 215 ps in the shift mode
too, where the 5 ns period leaves ample margin.

4. Record and segment format
============================

4.1 Record
----------

A record is a sequence of PAM4 samples x\ :sub:`0`, x\ :sub:`1`, ... taken
one per symbol, each an 8-bit two's complement number. Sample i of the record
belongs to symbol i of the test pattern (section 6). The record is cut into
N segments (register ``SEG_COUNT``). Segment j is sent to tile j mod T, and
segments rT to rT+T-1 form round r.

4.2 Segment
-----------

A segment is sent as one stream of beats of two samples each. Let L be the
nominal body length in symbols, L = 2 ``SEG_BEATS``. Segment j consists of the
following beats, all taken from the record.

.. table:: Beats of segment j

   ==============  ==================  ==================================  ==========================
   Part            Beats               Record symbols                      Use
   ==============  ==================  ==================================  ==========================
   warm-up         16                  jL to jL+31                         equalized, trellis warm-up
   body            B (at least 24)     jL+32 to jL+31+2B                   decided and checked
   guard           1                   jL+32+2B and jL+33+2B                equalized from, never decided
   ==============  ==================  ==================================  ==========================

Every segment but the last has B = ``SEG_BEATS``. The last segment may have
any body of at least 24 beats, longer when the reader folds a short remainder
into it, or shorter when the record ends early. The guard beat is
the only beat with ``sample_last`` set. Consecutive segments overlap, since
the warm-up of segment j+1 repeats the last 32 body symbols of segment j.
The record therefore holds 32 + (N-1)L + 2B\ :sub:`last` + 2 samples.

Beats within a segment are numbered from 0, so the body is beats 16 to 15+B
and the guard is beat 16+B. Within each beat, ``sample_data[7:0]`` is the
earlier sample. The range of ``SEG_BEATS`` is 24 to 4095. A body shorter than
24 beats, or a segment whose ``sample_last`` arrives in its warm-up, is
outside the operating range. The tile still ends such a segment and issues
``segment_done``, but the results of that segment, and of the last 24 body
beats of the tile's previous segment, are not defined.

4.3 Segment order and stream skew
---------------------------------

The streams of different tiles need not run in step. A tile may pause between
any two beats, and streams may be skewed by any number of cycles. Each stream
must be offered without waiting for the progress of another stream, because a
tile starts a segment of round r+1 only after every tile with a segment in
round r has started its own and round r-1 is complete (section 7.3). The
counts, the α sequence and the set of error events never depend on the timing
of the streams.

5. Signal processing
====================

5.1 Symbol levels
-----------------

Symbols take the values 0 to 3. The nominal level of symbol d at the FFE
output is A(d) = 20d - 30, so the four levels are -30, -10, 10 and 30.

5.2 FFE
-------

The FFE has five taps c\ :sub:`0` to c\ :sub:`4` with the main cursor on
c\ :sub:`1`. Each coefficient is an 8-bit two's complement number in Q1.6, so
c = 64 is a gain of 1.0. For every warm-up and body sample n of a segment, the
output is

.. math::

   S_n = \sum_{k=0}^{4} c_k \, x_{n+1-k}, \qquad
   y_n = \mathrm{sat}_7\!\left(\left\lfloor \frac{S_n + 32}{64} \right\rfloor\right)

where sat\ :sub:`7` clamps to the 7-bit range -64 to 63. The division rounds
half up, as the floor of (S + 32)/64. Here x\ :sub:`n` is sample n of the
segment, and samples with an index below 0 (before the segment's first
sample) read as 0. The guard beat supplies x\ :sub:`n+1` for the last body
sample, which is why it is sent.

5.3 Expected levels
-------------------

The target is 1 + αD. α is an unsigned 6-bit fraction a/64 with a from 0 to
63. The expected level for current symbol s and previous symbol p is

.. math::

   E(s,p) = A(s) + \left\lfloor \frac{a \cdot A(p) + 32}{64} \right\rfloor

which lies between -60 and 60. The top computes the 16 values for each round
and broadcasts them as signed 8-bit numbers.

5.4 Branch metrics
------------------

For each sample n and each pair (s,p), the branch metric is the squared
distance saturated to 10 bits.

.. math::

   b_n(s,p) = \min\left(1023,\; (y_n - E(s,p))^2\right)

5.5 Add-compare-select
----------------------

The trellis state is the last symbol. The ACS takes one radix-16 step per
beat. In the step of beat t, with samples n\ :sub:`0` = 2t and
n\ :sub:`1` = 2t+1, a path from state p through intermediate symbol m to state
s has the branch sum b\ :sub:`n0`\ (m,p) + b\ :sub:`n1`\ (s,m), and its
predecessor number is 4p + m. The new path metric of state s is

.. math::

   M_t(s) = \min_{p,m} \left( M_{t-1}(p) + b_{n_0}(m,p) + b_{n_1}(s,m) \right)

and the selected predecessor is the lowest predecessor number 4p + m that
reaches the minimum. All path metrics are 0 before beat 0 of each segment. The
ACS steps on every warm-up and body beat, and not on the guard beat.

The definition above uses exact integers. The hardware keeps 12-bit path
metrics modulo 4096 and must select exactly the same predecessor. The
following decomposition and compare achieve that.

*Pre-selection.* The choice of m does not depend on the path metrics. For
each (s,p), Q(s,p) is the least pair sum over m (11 bits, at most 2046) and
m*(s,p) is the lowest m that reaches it. It is computed one stage ahead of the
recursion. Taking the lowest p among the minima of M(p) + Q(s,p), and then
m*(s,p), gives the lowest predecessor number of the 16-way compare, because
predecessor numbers are ordered by p first.

*Spread.* After any step, let s\ :sub:`0` be the best state, reached through
m\ :sub:`0` from p\ :sub:`0`. Any other state s is reached through the same
m\ :sub:`0` and p\ :sub:`0` at a cost that differs only in the second branch
metric, so M(s) - M(s\ :sub:`0`) is at most 1023. The spread of the path
metrics is therefore at most 1023.

*Compare.* Candidate p beats candidate q (p < q) when
M(p) + Q(s,p) is at most M(q) + Q(s,q). The hardware forms
D = (M(p) - M(q)) mod 4096 read as a signed 12-bit number, which equals the
true difference because it lies within ±1023, and adds Q(s,p) - Q(s,q). For
one state s, Q(s,p) - Q(s,q) lies within ±1023, because the pair sum of q
through its own m*(s,q) bounds Q(s,p) from above at a cost that differs only
in the first branch metric. The 13-bit signed sum therefore lies within ±2046
and is exact, and p wins when the sum is at most 0. The Q differences do not
depend on the path metrics, so they are formed one stage ahead, which leaves
one 12-bit difference and one 13-bit sum in the recursion. (The plan
estimated the candidate difference at up to 3069. The bound above shows it is
at most 2046, so a 12-bit modulo compare of whole candidates would also be
exact, but it would put a full 12-bit addition ahead of the compare.)

5.6 Survivors and decisions
---------------------------

Each state keeps a survivor of the 48 most recent symbols (24 beats) on its
best path. After the step of beat t, the survivor of state s holds the symbols
of beats t-23 to t. It is the survivor of the selected predecessor, shifted by
one beat, followed by m*(s,p) and s.

The best state after step t is the state with the least path metric, with ties
resolved to the lowest state number, compared exactly as in section 5.5.

The decisions of a segment with body length B are taken as follows. Beats
are counted from the segment's first beat, so body beat t is beat t of the
segment (16 <= t <= 15+B). The body beat index of an event word
(section 8.3) is t-16.

* After step t, for 39 <= t <= 14+B, the oldest beat of the best state's
  survivor is the decision for beat t-23. This covers beats 16 to B-9.
* After the last step (t = 15+B), the best state's whole survivor is copied to
  a tail register and decides beats B-8 to 15+B, oldest first, one beat
  per cycle in the following 24 cycles.

Every body symbol is therefore decided exactly once, and no warm-up symbol
reaches the tail because B is at least 24. Warm-up decisions are not
reported.

6. Pattern and checker
======================

6.1 Test patterns
-----------------

The reference is PRBS13Q or PRBS31Q as defined in IEEE Std 802.3, clause
120.5.11.2 (test patterns), built from PRBS13 (polynomial
1 + x + x\ :sup:`2` + x\ :sup:`12` + x\ :sup:`13`) or PRBS31 (polynomial
1 + x\ :sup:`28` + x\ :sup:`31`) with the Gray mapping of clause 120.5.7.
The bit sequence follows the recurrence below, where b\ :sub:`k` is bit k.

.. table:: Pattern recurrences

   ==========  =====================================================================
   Pattern     Recurrence
   ==========  =====================================================================
   PRBS13      b\ :sub:`k` = b\ :sub:`k-1` ⊕ b\ :sub:`k-2` ⊕ b\ :sub:`k-12` ⊕ b\ :sub:`k-13`
   PRBS31      b\ :sub:`k` = b\ :sub:`k-28` ⊕ b\ :sub:`k-31`
   ==========  =====================================================================

Symbol i uses bits b\ :sub:`2i` (first in time, most significant) and
b\ :sub:`2i+1`. The Gray mapping is 00 to 0, 01 to 1, 11 to 2 and 10 to 3.

6.2 Seeds
---------

A seed is the 31-bit generator state that precedes a bit, with bit 0 of the
seed holding b\ :sub:`k-1` and bit i holding b\ :sub:`k-1-i`. PRBS13 uses seed
bits 12 to 0 and ignores the rest. Register ``SEED`` holds the state that
precedes bit 0 of the record. The seed of segment j is the state that precedes
its first body symbol, record symbol 32 + jL, which is bit 64 + 2jL.

``top_seed`` computes the jump-ahead matrix P = G\ :sup:`2L` over GF(2),
where G is the generator's one-bit step, by repeated squaring at record start.
It then forms seed 0 as G\ :sup:`64` applied to ``SEED`` and each further seed
as P applied to the previous one. Seeds are handed to the tiles in segment
order. Each tile keeps one next-seed register, so ``top_seed`` works one
segment ahead.

6.3 Checker
-----------

The checker runs two generators from the segment's seed. The early generator
is aligned with the FFE output of the body and feeds the LMS vote
(section 7). The late generator is aligned with the decisions and gives the
expected symbol of each decided body symbol. A symbol error is a decided
symbol that differs from the expected one.

For each decided body beat the tile sends ``result_valid`` with both expected
and decided symbols. For each decided beat with at least one symbol error it
also sends an event (section 8.3). After the segment's last result it pulses
``segment_done``.

7. LMS and rounds
=================

7.1 Votes
---------

For each body sample n of a segment (segment samples 33 to 31+2B, so every
body sample after the first), the vote is

.. math::

   v_n = \mathrm{sgn}\left(y_n - E(r_n, r_{n-1})\right) \cdot \mathrm{sgn}\left(A(r_{n-1})\right)

where r\ :sub:`n` is the reference symbol of sample n, E uses the segment's levels, sgn(0) = 0, and
sgn(A(p)) is -1 for p of 0 or 1 and +1 for p of 2 or 3. The first body symbol
of a segment has no vote. A tile sends one vote per body beat, the sum of its
two symbols' votes (-2 to 2), and marks the segment's last vote with
``vote_last``.

7.2 Adaptation of α
-------------------

V(r) is the sum of all votes of round r. With a\ :sub:`0` = ``ALPHA.INIT``,

.. math::

   a(0) = a(1) = a_0, \qquad a(r) = \mathrm{clamp}_{[0,63]}\left(a(r-1) + \mathrm{sgn}(V(r-2))\right) \text{ for } r \ge 2

when ``ALPHA.LMS_EN`` is 1, and a(r) = a\ :sub:`0` for every r when it is 0.
Every segment of round r is decoded and voted with a(r). Round r includes the
segments rT to min(rT+T, N)-1.

7.3 Broadcast
-------------

The top broadcasts one set of levels at a time, with its round number modulo 4
and a valid bit. The following rules make the result independent of the skew
between streams.

* A tile raises ``sample_ready`` for a segment of round r only when the
  broadcast is valid and carries round r. It latches the levels, and pulses
  ``levels_taken``, when the segment's first beat reaches the branch metrics.
* The top replaces the levels of round r by those of round r+1 only after
  every tile with a segment in round r has pulsed ``levels_taken`` for it, and
  after a(r+1) is known.
* The top keeps vote sums for two rounds. Votes of a tile belong to the round
  of that tile's current segment, which the top tracks by counting the tile's
  ``vote_last`` marks. Round r is complete when every tile with a segment in
  round r has sent its ``vote_last``, and a(r+2) is then computed. Rounds are
  completed in order.

A round in which no tile has a segment needs no ``levels_taken``. With R
rounds in the record (R = ceil(N/T)), the broadcast therefore holds a(R+1) and
round R+1 by the time the record is done, and ``ALPHA_STATUS`` shows them.

At the start of a record the broadcast is invalid until the levels of round 0
are computed. Each tile holds one seed credit, which the top spends with
``seed_valid`` and the tile returns with ``seed_taken``. While ``enable`` is
low, a tile clears its segment ordinal and its next-seed register, and accepts
no beat. The round of a tile's next segment is therefore the number of
segments that it has started since ``enable`` rose, modulo 4.

A segment that ``enable`` cuts off has no guard beat, so the tile drains its
pipeline before it starts another. A tile whose segments all ended with their
guard beats starts the next one as soon as its seed and levels are in place,
however recently ``enable`` rose. Section 9 gives both figures.

At most two rounds vote at the same time, because a tile in round r+1 needs
a(r+1), which needs round r-1 complete. Two vote sums are therefore enough.

Inside a tile, a segment-start flag travels down the pipeline with the first
beat, and each unit switches to the new segment's levels and seed when the
flag reaches it. The last beats of a segment are never decoded with the next
segment's levels.

8. Results
==========

8.1 Counters
------------

The top counts every checked symbol of all tiles. All counters are 48 bits
wide and wrap.

.. table:: Counters

   ===============  ==========================================================
   Counter          Counts
   ===============  ==========================================================
   ``SYMBOLS``      checked body symbols
   ``ERRORS``       symbols whose decision differs from the reference
   ``CONF[e][d]``   symbols with reference e and decision d (16 counters)
   ``DROPS``        events dropped at a full queue (32 bits, saturating)
   ===============  ==========================================================

The counters are cleared by START and by CLEAR. The AXI side reads them
through snapshot registers, as the Allspice-MLSE interface document describes
in its section 3.

``STATUS.DROPPED`` is 1 while the live ``DROPS`` counter is not 0, so
software can see that a capture is losing events while it runs. It is one
register of ``top_count`` on the free-running ``clk``, with the next state
below. Here ``counter_clear`` is the ``clk`` pulse of an accepted START or a
CLEAR, ``reset`` is the reset of the top's ``clk`` logic, and ``drop_count``
is the registered count of the events dropped in one cycle, which ``DROPS``
adds.

.. math::

   \mathrm{DROPPED}' = \overline{\mathrm{counter\_clear} \lor \mathrm{reset}} \land
   \left(\mathrm{DROPPED} \lor \mathrm{drop\_count} \ne 0\right)

DROPPED samples ``drop_count`` on the same edge as ``DROPS``, so it rises on
the edge on which ``DROPS`` first counts and falls on the edge on which
``DROPS`` is cleared, and a saturated ``DROPS`` keeps it at 1. It is not an
OR of the 32 counter bits, which would load every bit of the counter.

8.2 Record end and interrupt
----------------------------

The record is done when every one of its N segments has pulsed
``segment_done`` and the counters hold all its results. The top then takes a
counter snapshot, sets the record-done flag ``STATUS.DONE`` and clears
``STATUS.BUSY``. The flag stays set until software clears it or a new START
is given.

``irq`` has two causes, each with its enable bit. It is (``STATUS.DONE`` and
``IRQ_ENABLE.DONE``) or (``STATUS.DROPPED`` and ``IRQ_ENABLE.DROPPED``),
registered in ``axi_clk``. DONE and DROPPED cross from ``clk`` as levels
(section 2.2) and pass no synchronizer. The fields, their resets and the
outcomes where requests meet on them are given in the Allspice-MLSE
interface, sections 3.4 and 4.

8.3 Error events
----------------

A tile sends one event word for each decided body beat with at least one
symbol error.

.. table:: Tile event word (28 bits)

   ==========  ============================================================
   Bits        Field
   ==========  ============================================================
   [27:24]     expected symbols of the beat, [25:24] earlier
   [23:20]     decided symbols of the beat, [21:20] earlier
   [19:12]     the tile's segment ordinal i, modulo 256 (segment iT + k)
   [11:0]      body beat index modulo 4096, 0 for the first body beat
   ==========  ============================================================

The top adds the tile number in bits [31:28] of ``event_data``. Each tile has
an event queue of four entries. An event that finds its queue full at the
start of the cycle is dropped and counted in ``DROPS``, which sets
``STATUS.DROPPED`` and can raise ``irq`` (sections 8.1 and 8.2). An event
meets its queue two cycles before the cycle in which its word is due
(section 9). Behind the queues, the merge's skid and output registers hold up
to two more words, of any tile. A
round-robin arbiter sends one event per cycle on the ``event_*`` stream,
which follows the valid/ready rule. Events of one tile leave in body order.
The order between tiles is free. The decoder never waits for
``event_ready``.

9. Timing of operation
======================

The figures that verification relies on are listed below.

.. table:: Operating figures

   ==========================================  ===============================================
   Item                                        Figure
   ==========================================  ===============================================
   Sustained rate per tile                     1 beat (2 symbols) per ``clk`` cycle
   Start latency                               every tile with a segment raises
                                               ``sample_ready`` within 1024 ``clk`` cycles of
                                               the edge that accepts the START write, for
                                               any ``SEG_BEATS``, and all tiles of round 0
                                               raise it in the same cycle
   Segment change                              no idle cycle between the guard beat of one
                                               segment and the first beat of the next, when
                                               seed and levels are ready
   Guard beat to ``segment_done``              at most 64 ``clk`` cycles
   Last ``segment_done`` to ``STATUS.DONE``    at most 32 ``clk`` cycles
   Beat to its error event word                the word of segment beat t is first offered in
                                               the 13th ``clk`` cycle after the edge that
                                               accepts beat t+24 of the segment. Where t+24
                                               lies beyond the guard beat, the guard beat's
                                               edge counts, with one cycle more for each beat
                                               beyond it. The word is never offered earlier,
                                               and is offered exactly then when every other
                                               event word due in the same or an earlier cycle
                                               has been accepted or dropped. In a segment
                                               sent without gaps this is 37 cycles after the
                                               edge that accepts beat t.
   Beat to the counters                        the results of segment beat t reach the
                                               counters, and a dropped event is counted in
                                               ``DROPS`` and ``STATUS.DROPPED``, at the edge
                                               that begins the cycle in which the beat's
                                               event word is due, whether or not the beat
                                               has an error.
   Last guard beat to ``STATUS.DONE``          ``DONE`` is set and ``BUSY`` clear from the
                                               39th ``clk`` cycle after the edge that accepts
                                               the record's last guard beat
   Last guard beat to ``irq``                  ``irq`` is high from the first cycle that
                                               begins at an ``axi_clk`` edge and is the 40th
                                               or a later ``clk`` cycle after the edge that
                                               accepts the record's last guard beat
   Command write to its effect                 a command acts from the 3rd ``clk`` cycle
                                               after the ``axi_clk`` edge that accepts its
                                               write, so a DONE clear accepted 36 cycles after
                                               the last guard beat acts in the cycle in which
                                               the record completes
   AXI response                                at most 8 ``axi_clk`` cycles after acceptance
   Seed and levels to ``sample_ready``         at a tile's pins, with ``enable`` high and no
   (tile)                                      segment cut off in the last 36 cycles,
                                               ``sample_ready`` is high from the later of the
                                               3rd ``clk`` cycle after the edge that samples
                                               the ``seed_valid`` pulse and the 2nd after the
                                               first edge that samples ``levels_valid`` with
                                               the round of the next segment. The seed's edge
                                               may be the first to sample ``enable`` high
   Cut-off segment to ``sample_ready`` (tile)  after an edge samples ``enable`` low while a
                                               segment is open at a tile's pins,
                                               ``sample_ready`` is low up to the 35th ``clk``
                                               cycle after that edge, and is high from the
                                               36th when ``enable``, the seed and the levels
                                               allow it by then. A beat that the next edge
                                               still accepts belongs to the cut-off segment
   ==========================================  ===============================================

10. Clocking, scan and power
============================

10.1 Clock gating
-----------------

Each tile gates its whole tree at the root with one clock gate (wrapper
``clock_gate`` around ``ICGx1_ASAP7_75t_L``). The enable is high while a beat
is held in the input register, while a segment is in progress, while a drain
counter loaded at the guard beat covers the latency from the pins to the last
result, tail symbol and ``segment_done``, and while the tile's reset register
is asserted. A segment that ``enable`` cuts off loads the drain counter too.
Only the port registers, the segment controller and the free-clock spare
flops (section 12.3) stay on the free clock.

The gate of an idle tile is closed at the times below, which the tile's pins
define. It stays closed until the cycle after the edge that accepts the next
beat.

.. table:: Tile gate closed

   =============================================  ==================================================
   Last event at the tile's pins                  Gate enable low from
   =============================================  ==================================================
   edge that accepts a guard beat                 the 34th ``clk`` cycle after that edge
   edge that samples ``enable`` low while a       the 34th cycle after that edge
   segment is open
   first edge that samples ``rst_n`` high         the 1st cycle after that edge
   =============================================  ==================================================

In the top, the counters and the event merge are gated while their adder
stages and queues are empty. The distribution registers, the seed unit, the
LMS unit and the register file are gated on their update strobes. Every gate
is forced open during its domain's reset. With no record running and no event
word offered at ``event_valid``, every gate of the top is closed from the 4th
``clk`` cycle after the last edge that clears ``STATUS.BUSY`` or accepts an
AXI address or write data, until the next such acceptance. After the resets,
every gate of the top is closed from the 6th ``clk`` cycle after the first
rising edge of ``clk`` at which ``rst_n`` and ``axi_rst_n`` are both high,
until the first AXI request is accepted. These figures hold for the gates of
the RTL. The gates in front of the top's spare flops are cells of the layout
alone (section 12.3). The far gates, ``clk_far_gate_<c>``, are shut whenever
the column stage of the ``clk`` reset is not asserted. The gate of the
register file's spare flops, ``axi_clk_spare_gate``, is shut whenever the
output stage of the ``axi_clk`` reset synchronizer is not asserted.

10.2 Scan
---------

Scan uses ``SDFHx1_ASAP7_75t_L`` flops, swapped in after the floorplan and
stitched by location after global placement. Behind the clock tree, each
tile chain is regrouped by clock leaf, and the top's chains of each clock
are cut again along a walk of that clock's tree, with their lengths and ports
kept, so that neighbours in a chain share most of their clock path. Chains hold at most 300 flops,
never cross a tile's edge or a clock domain, and follow the bit-sliced columns
in order. The tile has 12 chains and the top 28. The clock gates' test enable
takes ``scan_en``, that of the layout's gates in front of the spare flops
included, so every chain shifts through its gates. The spare flops are on the
chains of their clock (section 12.6). In the tile, each free-clock spare flop
stands between two registers of its own free leaf, or the nearest pair of
free registers, so no shift link runs between a free and a gated leaf. In
the top, the seven ``axi_clk`` spare flops stand in the ``axi_clk`` chain, each
between two free-running registers of the register file, and shift through
``axi_clk_spare_gate``.

From release 2.3 every scan output of the top leaves its chain through an
AND gate, ``scan_out_gate_<i>``, whose other input is ``scan_en``. The gate
stands between the chain's end (a tile's ``scan_out`` pin, or the ``QN`` pin
of the last flop of a top chain) and the route to the port, on the nearest
free sites to that end. In shift the gate passes the chain, so the chains'
lengths and unload order are those of their flops. While ``scan_en`` is low
every scan output reads 0, so in ``func`` no path reaches those ports and
their routes do not toggle. The first unload bit therefore reaches the port
only after ``scan_en`` has risen, and the tester waits at least 1 ns before
it strobes that bit (section 16.1).

10.3 Power
----------

The clock runs between captures, which is most of the analyzer's time.
Standard-cell power with the clock running and no record must be at most 15%
of the power of the sustained workload, at each level.

11. Floorplan
=============

The die is a rectangle of about 1.3:1. The twelve tiles stand in two rows of
six, all in orientation R0, with plain channels of 6 um between them (at most
10 um). Tile k sits in column k/2 and row k mod 2, counted from the
south-west, so the south edge carries the streams in tile order. The top's own
logic fills a band across the north edge, under the AXI pins.

The plan's first estimates (tile 53 x 124 um, die 360 x 285 um) assumed
25,000 cells per tile. The first synthesis gave 14,968 cells per tile, so
both outlines were derived again from the first placement after the scan
swap, as listed below. The tile core must hold the routed cell area at 62%
utilization within one point.

.. table:: Outlines from the first placement

   ==========  ======================  ===========================================================
   Level       Outline                 Derivation
   ==========  ======================  ===========================================================
   tile        42.228 x 96.120 um      2,338 um2 of cells at global route (taps included) at 62%
                                       gives a core of 3,770 um2. The width follows from a die of
                                       1.3:1 with six tiles across and two rows high, 782 sites by
                                       356 rows.
   top         295.272 x 227.880 um    six tile pitches of 0.432 um sites, channels of 6.156 um
                                       across and 6.210 um between rows, a band of 24 um, ratio
                                       1.30:1
   ==========  ======================  ===========================================================

The outlines are fixed at RTL freeze (section 17).

In each tile, a placement stage places the FFE delay line, the 48 path-metric
registers and the 384 survivor registers in bit-sliced columns, in bit order,
one column per state and per delay-line sample, near the tile's centre, and
fixes them at their sites through routing.

Static IR drop is shared as 1.0% in the tile and 2.0% in the top. It is
judged at the sustained workload's power, from the first to the last
accepted sample, which is the highest load that the block sustains.

12. Spare cells
===============

12.1 Islands
------------

From release 1.3 both levels carry islands of spare cells, so that a later
change of a few gates and one register near any point of either level can be
made in the wires and vias alone. The RTL holds no spare cell. A placement
stage adds the islands before global placement, in the tile after the
bit-sliced placement, and they are held at their sites through routing. From
release 2.1 both levels also hold spare flops on sites of their own, outside
the islands, for logic that no island flop serves on its clock (section
12.3).

Each island holds the cells below. All are RVT, for low leakage, and of full
drive, because the flow bars the fractional-drive cells for their pin access.
An island takes 5.238 um of row in two rows of 2.646 and 2.592 um, one above
the other, or 1.414 um2.

.. table:: Cells of one island

   ====================  =====  ==================================================
   Cell                  Count  Use
   ====================  =====  ==================================================
   ``NAND2x1``           2      general logic
   ``NOR2x1``            2      general logic
   ``INVx2``             2      inversion, small buffering
   ``AOI22x1``           1      two-input multiplexer with an inverter, and-or terms
   ``OAI21x1``           1      gated terms
   ``XOR2x2``            1      parity and compare (smaller than ``XOR2x1`` in the
                                kit)
   ``BUFx2``             1      a longer wire
   ``SDFHx1``            1      one register
   ``TIELOx1``           1      the island's low tie
   ``TIEHIx1``           1      the island's high tie
   ====================  =====  ==================================================

Every cell name ends in ``_ASAP7_75t_R``.

12.2 Connections
----------------

An unused spare cell is tied off inside its own island as listed below, so a
change only cuts a tie and adds wires.

.. table:: Connections of an unused island

   ======================================  ==================================================
   Pins                                    Connection
   ======================================  ==================================================
   inputs of ``NAND2x1`` and ``OAI21x1``   the island's ``TIEHIx1``
   inputs of the other gates               the island's ``TIELOx1``
   outputs of the gates                    open
   ``SDFHx1`` ``D``                        the island's ``TIELOx1``
   ``SDFHx1`` ``SE``                       ``scan_en``
   ``SDFHx1`` ``SI``, ``QN``               a scan chain, stitched by the scan stage
   ``SDFHx1`` ``CLK``                      the level's clock (section 12.3)
   ======================================  ==================================================

Tying the first two gates high gives both tie cells loads. The gates, the
tie cells and the two tie nets are marked dont_touch, so that repair leaves
them as built. The flop is not, because the tree builder does not reach a
dont_touch register. The spare flop is therefore a timed register with a
constant ``D``, it leaves no endpoint unconstrained, and it is shifted like
every other scan flop, so full scan holds.

A spare flop on a site of its own is an ``SDFHx1_ASAP7_75t_R`` connected as
an island's flop. Its ``D`` is on the low tie net of the nearest island
(``spare_<column>_<row>_low``), its ``SE`` on ``scan_en`` and its ``SI`` and
``QN`` on a chain. It is placed FIRM, which the DEF writes as FIXED, so no
later step moves it.

12.3 Clock of the spare flops
-----------------------------

In the tile, the islands' flops take the clock behind the root clock gate, as
the gated registers do, so they draw no clock power in idle. They see no edge
while that gate is shut, and it is shut while a tile holds ``sample_ready``
low at record start to load its settings, levels and first seed (section
7.3). The free-clock logic (the port registers, the segment controller and
the root gate) therefore has spare flops of its own, ``spare_free_<n>``,
which take the clock ahead of the root gate. Each one hangs on the nearest
free leaf of the tree, a leaf net that is reached from the ``clk`` pin
through buffers alone. These flops are clocked in idle (section 12.7). The
Allspice-MLSE integration notes, in their section on spare cells, say how a
change uses each kind of spare flop.

The clock tree step adds the free-clock flops once the tree stands (section
12.4). Added after global placement, seven such flops moved the legal places
of the cells around them, and the tree built on those places had one or two
more levels and reached every register 9 to 13 ps later (runs 97, 101 and
103). The top's far scan outputs paid that delay in full. Added behind the
tree, they leave the tree of release 1.3's placement, 5 levels and 68
buffers (run 108).

In the top, the clock of a spare flop depends on its place, as listed below
for release 2.1.

.. table:: Clocks of the top's spare flops (release 2.1)

   ====================================  =====  ======================================================
   Flops                                 Count  Clock
   ====================================  =====  ======================================================
   flop 0 of each band island            20     free-running ``clk``, on the nearest leaf of the band
   flop 0 of each island in the channel  18     ``clk`` behind the column's far gate, on a far leaf
   and in the strip                             of its own
   ``spare_axi_<n>``, on sites of their  7      ``axi_clk`` behind ``axi_clk_spare_gate``, on four
   own near the register file                   leaves of their own
   ====================================  =====  ======================================================

The islands in the channel between the tile rows and in the strip below the
tiles stand 110 to 200 um from the band. On a band leaf their clock pins read
153 ps of slew at TT (run 56), against sign-off's limit of 60 ps. They
therefore hang on leaves of their own near them, one for each column and row
area. Each such leaf is balanced by its own line of delay cells, behind a
driver at the column's tap, and each column's driver stands behind one clock
gate, ``clk_far_gate_<c>``, which the clock tree step places in front of it.
The cells that serve only the top's spare flops are listed below.

.. table:: Top clock cells of the spare flops (run 109)

   ==========================================  ===========================  =================  ====================================
   Cells                                       Cell                         Count              Place
   ==========================================  ===========================  =================  ====================================
   far gates ``clk_far_gate_<c>``              ``ICGx1``                    6                  at each column's tap
   far drivers ``clk_far_drive_<n>``           ``BUFx12f``                  6                  behind each far gate
   far delay cells ``clk_delay_<n>``           ``HB1`` to ``HB4``,          34                 between each driver and its leaves
                                               ``BUFx2``, ``BUFx4f``
   far leaves ``clk_far_<n>``                  ``BUFx4``                    12                 one for each column in the channel
                                                                                               and in the strip
   ``axi_clk_spare_gate``                      ``ICGx1``                    1                  beside the ``axi_clk`` root buffer
   ``axi_clk_spare_drive``                     ``BUFx12f``                  1                  behind ``axi_clk_spare_gate``
   delay cells of the ``axi_clk`` spare flops  ``HB1`` to ``HB4``,          20                 four lines, one between the driver
                                               ``BUFx2``, ``BUFx4f``                           and each leaf
   leaves of the ``axi_clk`` spare flops       ``BUFx4``                    4                  three of two ``spare_axi_<n>`` flops
                                                                                               and one of one
   ==========================================  ===========================  =================  ====================================

The enable of ``clk_far_gate_<c>`` is the ``QN`` output of the column's copy
of the ``clk`` reset, ``u_fanout.column_reset_n[c]`` (the column stage of
section 2.3). The gate is therefore open while that stage is asserted and
shut otherwise. Its test enable is ``scan_en``, taken from the ``SE`` net of
the same register, so the gate is open in shift. In idle and at full load
the driver, the delay line, the leaves and the far flops behind the gate see
no edge. During reset the far flops load their tied-low ``D``, so they hold
no unknown value after it. The tree still balances the far leaves through
the gate.

The enable is not tied low. A timer can take a tie cell's output as a
constant, and with ``scan_en`` held at 0 in ``func`` the gate would then pass
no edge.
The far flops would become unclocked registers whose ``SI`` pins are
unconstrained endpoints, which section 12.2 rules out. A timer that judges
the gate by its enable alone would also stop it in shift and in the layout
flow, which leaves ``scan_en`` free, and the far stitches would get no shift
hold repair. With the reset as the enable, the far flops stay clocked and
timed in both modes and in the flow.

A later change that uses a far flop must let its gate pass edges while the
change's logic works. The change cuts the gate's enable from the reset
register's ``QN`` and drives it with the reset OR the change's own enable,
through spare cells that form the OR (a ``NOR2x1`` and an ``INVx2``). The
enable is not tied high, because the column's driver, delay line and leaves
would then run in idle again. One column's share of the far tree drew about
0.037 mW in run 62, when it ran ungated, a sixth of 0.221 mW, which is about
0.45 points of the top's idle ratio against its 8.121 mW workload.

The register file runs on ``axi_clk`` and spreads about 160 um along the
band, so it has spare flops of its own, ``spare_axi_<n>``, on the sites that
the cover of section 12.4 chooses. All seven stand behind one clock gate,
``axi_clk_spare_gate`` (``ICGx1``), which the clock tree step places beside
the ``axi_clk`` root buffer under the ``axi_clk`` pin. Behind the gate a
driver, ``axi_clk_spare_drive`` (``BUFx12f``), feeds four leaves, three of
two flops and one of one flop. Each leaf has its own delay line and is
balanced to the ``axi_clk`` tree.

The enable of ``axi_clk_spare_gate`` is the ``QN`` output of
``u_axi_reset.stage2``, the output stage of the ``axi_clk`` reset
synchronizer, so the gate is open while the ``axi_clk`` reset is asserted and
shut otherwise. The synchronizer's flops are not scanned, so the test enable
is ``scan_en`` taken from the ``SE`` net of a scan register nearby, and the
gate is open in shift. No tie is used, for the reason given above for the
far gates. In idle and at full load the driver, the lines, the leaves and
the flops behind the gate see no edge, and during reset the flops load their
tied-low ``D``. A change that uses one of these flops opens the gate as a
change that uses a far flop does, with the ``axi_clk`` reset in place of the
column's reset.

The ``axi_clk`` spare flops are gated for their cost and their slew. On
leaves and lines of their own without a gate, their clock cells took the
top's spare cost from 0.36 to 0.55 points (runs 92 and 99), over the limit
of 0.5 points. On the register file's own leaves the farthest of them read
65 to 68 ps of clock slew at TT (run 98), against the limit of 60 ps. Behind
the gate the cost is 0.35 points (run 109). Release 2.0 held two ``axi_clk`` spare flops instead, one more flop
in each of band islands 4_2 and 5_2, which left 105 of the register file's
1,111 cells beyond 20 um (run 92). Those two flops are gone, and the two
islands keep only their ``clk`` flop, so the ``clk`` side of ``top_regs``
(command capture, record state and settings copy) keeps a ``clk`` spare flop
within reach.

12.4 Sites and reach
--------------------

Every point of the rows in which a level places cells must lie within 20 um
(Manhattan) of an island's centre. The islands stand on a regular grid over
each row area, as listed below.

.. table:: Islands by level

   =====  ===========================================  =======  =====
   Level  Row area and grid                            Islands  Cells
   =====  ===========================================  =======  =====
   tile   core, two columns of five                    10       130
   top    strip below the tiles, nine in a row         9        117
   top    channel between the tile rows, nine in a     9        117
          row
   top    band, twenty in a row                        20       260
   top    all                                          38       494
   =====  ===========================================  =======  =====

Each island aims at the centre of its cell of the grid, and takes the nearest
pair of rows and sites, within 10 um of that point, at which it clears the
keep-outs below. Its cells stand next to each other in the two rows.

.. table:: Clearances of an island

   ==========================================================  ==========
   Object                                                      Clearance
   ==========================================================  ==========
   fixed cells (taps, bit-sliced columns), other islands       0.5 um
   tiles at the top                                            1.58 um
   signal pins                                                 2.0 um
   ==========================================================  ==========

The spare flops on sites of their own are placed by a greedy cover of the
points that they serve, once those points have places. The candidate sites
lie on a 1 um grid and clear the fixed cells (taps, bit-sliced columns and
islands) with the islands' clearances, and the pin areas. The cover takes
one site at a time, the one that brings the most uncovered points within
reach, until every point is covered. Ties go to the least summed distance,
then to the lowest row and site. Distances are Manhattan, from a cell's
centre to the flop's centre. A reach of 16 um leaves 4 um of the 20 um
target for the moves of detailed placement and repair. The points of each
level are listed below.

.. table:: Points of the spare-flop cover

   =====  ==========================  ===================================================  =======
   Level  Step                        Points served                                        Reach
   =====  ==========================  ===================================================  =======
   tile   clock tree, once the tree   the registers and the root gate on the free branch   16 um
          stands                      of ``clk``, the cells of ``u_segment`` and
                                      ``u_clock_gate``, the logic between the signal pins
                                      and those registers, and the signal pins, at which
                                      port buffers stand
   tile   clock tree, as above        row points more than 19.5 um from every island flop  19.5 um
   top    after global placement      the placed cells of ``u_regs``                       16 um
   =====  ==========================  ===================================================  =======

The island flops stand at the islands' ends, 2.6 um off the island centres.
A few row points at the east edge of the tile's core were therefore 20.30 um
from all of them in release 1.3's layout (run 61), and the second row of the
table gives them a free-clock flop within reach.

Reach is held for each clock, on the routed DEF and to each flop's own site,
counting only unused spare cells. Every row point of each level must lie
within 20 um of an island's centre and of a ``clk`` spare flop, gated or
free-running. Every free-clock cell of the tile must lie within 20 um of a
``spare_free_<n>`` flop, and every placed cell of ``u_regs`` within 20 um of
an ``axi_clk`` spare flop. The floorplan check measures the figures of
release 2.1 listed below.

.. table:: Reach of release 2.1 (runs 108 and 109)

   ====================================================  ==================  =========
   Figure                                                Farthest            Limit
   ====================================================  ==================  =========
   tile, row point to an island centre                   19.682 um           20 um
   tile, row point to a ``clk`` spare flop               19.278 um           20 um
   tile, free-clock cell to a ``spare_free_<n>`` flop    14.202 um           20 um
   top, row point to an island centre                    19.791 um           20 um
   top, row point to a ``clk`` spare flop                19.926 um           20 um
   top, ``u_regs`` cell to a ``spare_axi_<n>`` flop      18.036 um           20 um
   ====================================================  ==================  =========

The cover chose ten free-clock flops in the tile (run 108) and seven
``axi_clk`` flops in the top (run 109). The farthest ``u_regs`` cell is
``u_regs._1126_``. The sites of the top's flops are listed below, as lower
left corners in the DEF, with the island whose low tie holds each ``D``
and the leaf that clocks it.

.. table:: Sites of the ``axi_clk`` spare flops (run 109)

   =================  ====================  ======  ====
   Flop               Site (um)             Island  Leaf
   =================  ====================  ======  ====
   ``spare_axi_0``    (81.108, 221.400)     5_2     0
   ``spare_axi_1``    (53.406, 225.720)     3_2     0
   ``spare_axi_2``    (106.758, 219.240)    7_2     1
   ``spare_axi_3``    (86.238, 209.520)     5_2     1
   ``spare_axi_4``    (156.006, 218.160)    10_2    2
   ``spare_axi_5``    (131.382, 218.160)    8_2     2
   ``spare_axi_6``    (202.176, 218.160)    13_2    3
   =================  ====================  ======  ====

The islands of the tile of run 61 are shown below. The free-clock flops of
release 2.1 are not drawn.

.. figure:: images/mlse_tile_spare_cells.png
   :width: 200px
   :alt: Placed cells of the tile with its ten spare-cell islands

   The tile of run 61, 42.228 x 96.120 um, with its placed cells in grey,
   taps darker, and its spare cells in red, each island framed. Drawn by
   ``scripts/spare_picture.py`` from the final GDS and
   ``reports/spare_cells.tsv`` of run 61.

12.5 Names
----------

Islands are named by their column and row in the level's grids, counted from
the south-west from 0. In the top the rows run on across the row areas, so
the strip's islands are in row 0, the channel's in row 1 and the band's in
row 2. The flops on sites of their own are numbered from 0 in the order in
which the cover takes them. The names are listed below, where ``<n>`` counts
the cells of one kind in an island from 0.

.. table:: Names of spare cells and nets

   ===========================  =====================================  ==========================
   Object                       Name                                   Example
   ===========================  =====================================  ==========================
   island cell                  ``spare_<column>_<row>_<cell>_<n>``    ``spare_0_2_NAND2x1_1``
   low tie net                  ``spare_<column>_<row>_low``           ``spare_0_2_low``
   high tie net                 ``spare_<column>_<row>_high``          ``spare_0_2_high``
   free-clock flop of the tile  ``spare_free_<n>``                     ``spare_free_0``
   ``axi_clk`` flop of the top  ``spare_axi_<n>``                      ``spare_axi_0``
   ===========================  =====================================  ==========================

Every island's flop is ``spare_<column>_<row>_SDFHx1_0``.

12.6 Scan chains
----------------

The spare flops are on the chains of their level and their clock, which stay
within 300 flops. In the tile, the scan reorder of the clock tree step
stitches the ``spare_free_<n>`` flops among free registers as section 10.2
gives. In the top, the far flops are on ``clk`` chains and shift through
their gates, and the seven ``spare_axi_<n>`` flops are on the ``axi_clk``
chain, chain 171. Shift hold on their 14 stitches is met with 24 hold
cells, two on each stitch into an ``SI`` pin and two on each stitch from a
``QN`` pin, except the two stitches of ``spare_axi_6``, which need none (run
109). Each tile holds 10 island flops and 10 free-clock flops, and the top
holds 45 spare flops. The chains of release 2.1 are listed below.

.. table:: Scan chains of release 2.1 (runs 108 and 109)

   =====  ======  ============================  ==========================================
   Level  Chains  Flops per chain               Flops shifted by the scan shift check
   =====  ======  ============================  ==========================================
   tile   12      200 to 204                    2,415, of which 20 spare
   top    28      173 in chain 171              36,101 with the twelve tiles, of which
                  (``axi_clk``), 257 to         285 spare
                  258 in the others
   =====  ======  ============================  ==========================================

The top's chains also hold ``STATUS.DROPPED`` and ``IRQ_ENABLE.DROPPED``,
which are registers of its RTL.

12.7 Cost
---------

Each spare flop on a site of its own is 0.3645 um2, about 0.01 point of the
tile's core of 3,764.8 um2. The tile's 130 island cells take 14.14 um2, 0.38
points, and its ten free-clock flops 3.645 um2. The tile reads 62.71% at
global route and 62.71% routed with its taps (run 108), against the target
of 62% within one point. Because the
outline is fixed, the tile takes only the flops that the cover needs, and
its utilization is checked at global route before routing starts. The top's
494 island cells take 53.73 um2 (run 62) and its seven ``axi_clk`` flops
2.55 um2, and the top has no utilization limit.

The power script measures the spare cost of each level with
``--spare-cost``. It marks every spare cell and every clock cell whose sinks
are all spare flops by walking the clock network, and reads them in the idle
and the workload windows, at TT in mode func. The spare cost may take at
most 0.5 points of each level's own idle ratio, and each ratio must stay at
most 15%.

In the tile, the islands' flops see no edge in idle, and the free-clock
flops are clocked. Each free-clock flop draws about 1.4 uW at TT, as the
top's twenty band flops drew 0.028 mW in run 92. In the top, the far flops
and the ``axi_clk`` spare flops stand behind gates that are shut in idle and
at full load, so the cost is drawn mainly at the clock pins of the twenty
band flops and of the seven gates. The figures of release 2.1 are listed
below.

.. table:: Spare cost of release 2.1 at TT, 870 ps (runs 108 and 109)

   ===============  ===============  ===============  ===========  ======================
   Level            Spare cost,      Spare cost       Idle ratio   Idle ratio without
                    idle                                           the spare cost
   ===============  ===============  ===============  ===========  ======================
   tile             0.0139 mW        0.10 points      5.68%        5.58%
   top's own cells  0.0312 mW        0.35 points      12.14%       11.79%
   ===============  ===============  ===============  ===========  ======================

Release 1.3 clocked the far flops on the free-running ``clk``. Its spare
cells and their clock cells drew 0.273 mW in idle, 3.0 points of the top's
idle ratio, and the six far drivers, their delay lines and the far leaves
drew 0.221 mW of that (run 62). The far gates take that cost out of idle.

13. Revision B of the top (release 2.0)
=======================================

Release 1.4 (commit 97e9728) made ECO 2 as a metal-only change of the routed
top of release 1.3. It added ``STATUS.DROPPED``, ``IRQ_ENABLE.DROPPED`` and
the drop term of ``irq`` from 28 of the top's spare cells and new wires
(records 35 and 36). Revision B of the top takes that change into the base.
Commit fdf7922 applies the three patches of ECO 2 unchanged to the RTL, the
testbench and the counter-limit bench, so the logic of sections 8.1 and 8.2
is synthesized with the top. The top is then laid out again with a full set
of spare cells. The tile is not rebuilt, and its layout of release 1.3 is
reproduced. The outline, the ports, the pins and their order, the 870 ps
grade and every limit are those of release 1.4.

The changes against the two earlier releases are listed below.

.. table:: Revision B against releases 1.3 and 1.4

   ===========================  ======================  ==========================  ==========================
   Item                         Release 1.3             Release 1.4                 Revision B
   ===========================  ======================  ==========================  ==========================
   ``STATUS.DROPPED``,          absent, read as 0       ECO 2, from spare cells     in the RTL
   ``IRQ_ENABLE.DROPPED``                               and new wires
   free spare cells of the top  494                     466                         496
   far spare flops (channel     free-running ``clk``    as release 1.3              behind the column's far
   and strip)                                                                       gate (section 12.3)
   spare flops on ``axi_clk``   none                    one ``clk`` spare flop      two, on the free-running
                                                        moved by a wire to the      ``axi_clk``, replaced in
                                                        register file's settings    release 2.1 (section 14)
                                                        clock
   tile                         layout of release 1.3   as release 1.3              as release 1.3
   ===========================  ======================  ==========================  ==========================

The spare flops change for two reasons. In release 1.3 the spare cells and
the clock cells of the far flops took 3.0 points of the top's idle ratio
against the 0.5 points planned, most of it in the drivers, delay lines and
leaves that clock the far flops (section 12.7). The far gates take that
cost out of idle. The register file had no spare flop on its own clock, so ECO 2
moved the clock pin of a ``clk`` spare flop to ``axi_clk``, took the flop
from its ``clk`` chain into the ``axi_clk`` chain, and had to list it as an
exception to the frozen clock tree and give its stitches hold delay from
spare cells (record 35). Two chains changed length, so scan patterns of
release 1.3 no longer fit such a part. With two flops on ``axi_clk`` near
the register file, a change there moves no flop from one clock to the
other. Release 2.1 replaces those two flops with seven gated ones that
cover the whole register file (section 14).

Release 1.4 is rebuilt from its own commit (``git checkout 97e9728``, then
``make signoff``), which holds the stage, patches and sign-off configuration
of ECO 2. The method of a metal-only change is given in Allspice-MLSE ECOs,
section 1. The figures of the revision B layout are given in record 38.

14. Release 2.1
===============

Release 2.1 lays out both levels again with the RTL, testbench, outlines,
ports and pin places of release 2.0, the tile in run 108 and the top, with
that tile's views, in run 109 (record 41). The islands, their ties, the far
gates, the 870 ps grade and every limit are kept. The tile gains a setup
margin and spare flops on its free clock, the top gains spare flops that
cover the register file, and the routed repair of both levels changes in
two points.

The changes against release 2.0 are listed below.

.. table:: Release 2.1 against release 2.0

   ===============================  =============================  ==============================================
   Item                             Release 2.0                    Release 2.1
   ===============================  =============================  ==============================================
   tile spare flops on the free     none                           ten ``spare_free_<n>``, placed by the cover
   clock                                                           once the clock tree stands (section 12.3)
   tile view minimum period at SS   869.958 ps                     867.181 ps, from SLVT swaps after routed power
                                                                   recovery
   top spare flops on ``axi_clk``   two, in band islands 4_2 and   seven ``spare_axi_<n>``, placed by the cover
                                    5_2, on the free-running       after global placement, behind
                                    ``axi_clk``                    ``axi_clk_spare_gate`` (section 12.3)
   reach of ``u_regs`` cells        134.19 um                      18.04 um
   routed hold repair               hold at FF alone               hold at FF, then a take-back of the cells that
                                                                   leave SS setup under the margin
   constant pins over the slew      buffered                       a tie cell of their own beside each
   limit
   ===============================  =============================  ==============================================

The tile view states its minimum period at 305 ps of clock slew, where the
FFE product registers (launched on the free clock and captured behind the
root gate) read 1.3 ps below the layout flow's own timing. Release 2.0's
view gave 869.958 ps, which left the top 0.04 ps. After the routed power
recovery, each register whose setup slack at SS lies under its margin
therefore takes SLVT twins of the slowest cells of its worst path, one cell
at a time, with footprints, pins and wires kept. The margin is 4.0 ps on the
FFE products and 2.5 ps on the other registers. The same step holds every
scan output at -5 ps or better against its flow budget, which lies 30 ps
inside the tile's, and swaps the launch register first, because the far
tiles' scan outputs are the block's thinnest paths at the top. Run 108
swapped 8 cells. Its view gives 867.181 ps at SS, 2.82 ps inside the
period, and its SLVT share is 6.14% against 6.09%.

Release 2.0 had no spare flop that is clocked while a tile's root gate is
shut, so a change in the port registers, the segment controller or the root
gate's enable had no register to use. The cover places the free-clock flops
behind the clock tree, because flops added after global placement moved the
cells around them and deepened the tree (runs 97, 101 and 103). They cost
0.10 points of the tile's idle ratio (runs 108 and 109).

The two ``axi_clk`` flops of release 2.0 left 105 of the register file's
1,111 cells beyond 20 um (run 92). The cover of the placed ``u_regs`` cells
takes seven flops, and one gate on the ``axi_clk`` reset copy keeps the top's
spare cost at 0.35 points (run 109), against 0.55 points without it (run
99). Band islands 4_2 and 5_2 keep only their ``clk`` flop.

Routed hold repair still works at FF alone. A setup check at SS follows it
and takes back each cell that the repair added or resized and through which
SS setup lies under the margin. Each hold end behind such a cell that falls
under the hold margin gets delay cells at its own input pin, within its
setup room at SS. An end that no such branch repairs is listed, and the
stage fails if one keeps negative hold (record 40, run 95). A constant input
pin whose tie net misses the slew limit on routed wires takes a tie cell of
its own beside it instead of a buffer, because a buffer loads the weak tie
cell further. Synthesis drives 20 constant ``D`` pins of ``u_lms.levels``
from one ``TIELO``, and the top of run 109 holds 21 such tie cells
(``tie_fix<n>``). The figures of both layouts are given in record 41.

15. Release 2.2
===============

Release 2.2 lays out the top again to recover its hold cells, with the RTL,
testbench, outlines, ports and pin places, the 870 ps grade and every limit
of release 2.1. The tile is release 2.1's (run 108), rebuilt byte for byte.
Release 2.1's top carried 2,362 hold cells against release 2.0's 1,722, and
the whole rise came at global route (record 41). Record 43 traces it to the
global route step's wire estimates, and the changes below act at that cause
and at the routed margins.

.. table:: Release 2.2 against release 2.1

   ===============================  =============================  ==============================================
   Item                             Release 2.1                    Release 2.2
   ===============================  =============================  ==============================================
   global route step of the top     routes timed on the            routes timed from the extraction rules, hold
                                    platform's wire values,        repaired before setup
                                    setup repaired first
   routed hold margin               14 ps at every end             2 ps, ports 3 ps, AXI outputs 16.1 ps,
                                                                   registers behind tile outputs 4 ps
   take-back after routed hold      setup under 0 ps               setup under the end's own margin
   repair
   reference of the AXI budgets     register nearest the mean      AXI port register nearest the mean; never a
                                    of all ``axi_clk`` registers   spare flop
   top hold cells (tree / global    1,129 / 797 / 436              1,129 / 136 / 17
   route / routed)
   ===============================  =============================  ==============================================

15.1 Hold repair
----------------

Hold is repaired in three places at the top. Behind the clock tree it is
repaired on placed wire estimates, where most cells serve the 60 ps hold
uncertainty of ``axi_clk`` (875 of the 1,129 pad ``u_regs``). At global
route it is repaired again on the routes. With the platform's wire values,
the routes read the ``clk`` tree's cells 20 to 40 ps later than extraction
does, unevenly by branch, and the step padded skews and resized paths for
setup misses that the routed layout never has. The top's routes are
therefore estimated from the extraction rules, which read every group of
clock cells and registers within 4 ps of the final parasitics. The step
repairs hold before setup, because the setup repair takes its work back
where that costs hold slack and took back all of it when ends missed hold
before it (run 115). The tile keeps its step as it was.

On routed wires hold is repaired in a session of the fast corner alone.
Every end keeps 2 ps, which routing the new cells takes. The other margins
depend on the class of the end.

.. table:: Routed hold margins of the top

   ==============================  ======  ================================================
   Ends                            Margin  Reason
   ==============================  ======  ================================================
   every end                       2 ps    routing the new cells
   AXI outputs                     16.1    a reference register within 1 ps of the mean
                                           moved an AXI output's hold by up to 14.06 ps
   other ports                     3.0     a reference register within 1 ps of the mean
                                           moved an input's hold by up to 0.78 ps
   registers behind tile outputs   4.0     flat timing with the tiles' netlists read these
                                           ends up to 1.92 ps below the tile views
   ==============================  ======  ================================================

The repair session moves each port group's earliest delay by the rest of
its margin, and gives the registers behind tile outputs the rest of theirs
as hold uncertainty on their clock pins. Neither change reaches the
constraints of any other session.

After routed hold repair a setup check at SS takes back every cell that
the repair added or resized and through which an end lies under its own
setup margin: the margin of its register or output class in the SLVT step
(4.0 ps on the tile's FFE products, 2.5 ps on its other registers, -5.0 ps
on its scan outputs), or else the routed setup margin (0 ps). The top has
no class margins, so its ends are judged against 0 ps as before.

15.2 Reference of the port budgets
----------------------------------

The budgets count from the mean clock arrival at the registers, which the
timer takes from one reference register. The AXI budgets take the AXI port
register nearest the mean of ``axi_clk``. The ``clk`` budgets take the
register nearest the mean of ``clk``, as before, unless that is a spare
flop, when the next register is taken. A spare flop hangs on a delay line
of its own that only aims at the mean, and a change may reclock it, so it
never serves as a reference.

16. Release 2.3
===============

Release 2.3 lays out the top again with an AND gate on each of its 172 scan
outputs, so that the scan outputs are constant in ``func`` and timed in
``shift`` alone. The RTL, the testbench, the tile (run 108, rebuilt byte for
byte), the outlines, the ports and their places, the chains and their order,
the 870 ps grade and every limit are those of release 2.2. Release 2.2 timed
every scan output at the functional clock, in ``func`` and in the layout
flow, at half of 870 ps at its pin on the west edge, although the tester
reads the chains only in ``shift`` at 5 ns. At global route the setup repair
found four endpoints under its margin, the worst ``scan_out[122]``, and its
buffering pass then inserted 985 buffers across the top (record 46). Each
route also toggled with the functional data of its chain's last flop.

The changes against release 2.2 are listed below. Release 2.2's figures come
from its release run (run 122) and records 46 and 47, and release 2.3's from
the layout of run 127 and its sign-off, run 129.

.. table:: Release 2.3 against release 2.2

   ===================================  ==============================  ==============================================
   Item                                 Release 2.2                     Release 2.3
   ===================================  ==============================  ==============================================
   scan outputs                         driven by the chain's end       through ``scan_out_gate_<i>``, an AND gate
                                                                        with ``scan_en``, from the step
                                                                        ``4_2_scan_gate`` behind the clock tree
   scan outputs in ``func``             timed at 870 ps                 held at 0 by the case analysis on ``scan_en``
   scan outputs in the layout flow      timed at 870 ps                 setup cut once all 172 gates stand
   input of the post-tree repair        ``4_1_clock_tree``              ``4_2_scan_gate``
   (``4_cts``)
   buffers inserted at global route     985, of which 982 stand         none
   global route cells on scan input     65                              none
   routes
   top cells                            32,006                          31,159
   top cell area                        5,051.9 um2                     4,944.8 um2
   SLVT share of the top                8.04%                           4.01%
   top hold cells (tree / global        1,282 (1,129 / 136 / 17),       1,255 (1,131 / 99 / 25), 106.26 um2
   route / routed)                      108.72 um2
   top's own power at TT, sign-off      7.595 mW                        7.376 mW
   worst ``func`` output setup at SS    ``scan_out[170]``, +71.5 ps     ``sample_ready[7]``, +144.5 ps
   ===================================  ==============================  ==============================================

Every stage up to the clock tree is release 2.2's. The databases and DEFs of
``3_place`` and ``4_1_clock_tree`` are byte for byte the same (run 127). The
hand-off LEF views of both levels are byte for byte release 2.2's (run 129),
so the ports, pin sides, pin order and outlines are unchanged.

16.1 Scan output gate
---------------------

The gate step (``flow/scan_gate.tcl``) runs behind the clock tree step, once
its reorder has cut the top's chains by branch (``scan_by_branch``). From
each scan output it walks back through the repeaters that drive only the
route, to the chain's end: a tile's ``scan_out`` pin for chains 0 to 143 and
the last flop's ``QN`` for the top's chains 144 to 171. The gate takes over
the end's load toward the port on its ``A`` input, and its ``B`` input takes
the ``scan_en`` net of the end's own tile pin or flop ``SE`` pin. It is
placed as ``AND2x2_ASAP7_75t_R`` on the nearest free sites to the end, in
the channel between the tile rows for the bottom row's tiles and in the
band for the top row's, and stands at most 2.48 um from the end (run 127).
Repair behind the step changed some of them, and the final layout holds
154 ``AND2x2_ASAP7_75t_R``, 16 ``AND2x2_ASAP7_75t_L``, one
``AND2x4_ASAP7_75t_L`` and one ``AND2x6_ASAP7_75t_L``. The post-tree repair
opens the gate step's database (``repair_stage_input``).

Because the gates come after the reorder, every chain keeps release 2.2's
order. The chain order comparison (``scripts/chain_order.py``) reads each
chain's flops from ``scan_in`` to ``scan_out`` on both final layouts and
finds 172 of 172 chains in release 2.2's order (run 127 against run 122).
The scan reorder's chain walk and tail search, the floorplan check and the
scan shift check pass a two-input gate whose other input comes from
``scan_en`` through buffers. The floorplan check counts exactly one such
gate on each chain, between its end and its port, and CI runs it on the gate
step's DEF. It was seen to fail on a layout with one gate missing (171 of
172), one bypassed and one whose other input is not ``scan_en``. The
reorder run again on the gated top (``tests/scan_reorder_gate.tcl``,
``make reorder-gate``) keeps 172 of 172 gates between their chain's end and
port (run 128). In the same run release 2.2's reorder stops at the gate
(``chain 144 meets 0 scan inputs after 257 flops``), and a walk taught to
pass the gate without the tail search bypasses the gates of the top's
chains.

In ``shift`` the gate passes the chain, so the chains' lengths and unload
order are unchanged. In ``func`` the case analysis on ``scan_en`` holds every
scan output at 0. No functional path reaches those ports, the ``func`` SDC
holds no exception for them, and the routes no longer toggle. Sign-off's
timed endpoints fell from 34,684 to 34,512, by the 172 scan outputs (run
129).

The layout flow leaves ``scan_en`` free (section 2.4), so there the gates
pass functional data. Once all 172 gates stand, the flow's constraints
therefore cut the scan outputs' setup (``set_false_path -setup -to
scan_out[*]``), and they stop on any other count of gates. The exception
rests on an assertion in the scan shift check on the final netlist. With
``scan_en`` low every scan output must read 0 at every cycle, in two rounds
with the chains filled with ones and then with zeros (172 of 172 over 200
cycles). On a netlist with one gate removed the check fails with 171 of 172
(``scan_out[9]``, 401 readings not 0). The bad layouts and netlists of both
checks are written by ``tests/scan_gate_cases.py`` (record 48). Note that the
assertion runs with the bench's other inputs floating, so after the first
edge most chain ends are unknown and the gate's 0 comes from four-state
logic. No formal proof of the gates was made, and the exception rests on
that assertion and on the floorplan check's trace of every gate to
``scan_en``. The exception stays in the
flow's constraints and is not in the hand-off SDCs.

The first unload bit is launched by ``scan_en`` rising. Both sign-off modes
hold ``scan_en`` constant and the flow's exception cuts the path, so
``scripts/scan_unload_delay.tcl`` (``make scan-unload``) times it
unconstrained on the final layout at SS, with the tiles by their views, a
``BUFx2_ASAP7_75t_L`` driver on ``scan_en``, 5 fF on each scan output and
the 5% late derate. Its worst delays are listed below.

.. table:: Delay from the ``scan_en`` pin to the scan outputs at SS (run 129)

   ======================  =================  ==========================
   Chains                  Worst delay        Port
   ======================  =================  ==========================
   top's own, 144 to 171   938.93 ps          ``scan_out[169]``
   far tiles               at most 783.7 ps
   near tiles              at most 621.4 ps
   ======================  =================  ==========================

The tester therefore waits at least 1 ns after ``scan_en`` rises before it
strobes the first unload bit (Allspice-MLSE integration notes, section 7.3).

The top's timing is listed below, with release 2.2's figures from its
release run beside it. Sign-off passed all 30 of its checks.

.. table:: Timing of release 2.3 (run 129)

   ============================================  ====================  ====================
   Figure                                        Release 2.2           Release 2.3
   ============================================  ====================  ====================
   sign-off setup at SS / hold at FF             +11.00 / +2.15 ps     +10.48 / +3.00 ps
   flat setup / hold, tile netlists              +2.82 / +2.24 ps      +2.82 / +2.25 ps
   flat setup / hold, tile views                 +11.01 / +2.24 ps     +10.34 / +2.98 ps
   minimum-period slack of the tile view         +2.82 ps              +2.819 ps
   at the top
   ``shift`` scan outputs, setup at SS                                 +1,928.8 ps
   ``clk`` to ``axi_clk`` skew, SS / FF          9.30 / 15.06 ps       12.54 / 13.03 ps
   (185 pairs)
   static IR drop of the top                     1.33%                 1.33%
   misses of the far spare gates and flops                             0 in both modes
   ============================================  ====================  ====================

In ``func`` the gate's chain input is a path end on a cell without a clock
pin whose outputs the mode holds constant. The clock skew script now skips
such an end. Unchanged, it stopped on the gated layout with ``no clock pin
times scan_out_gate_171/A``.

16.2 Scan inputs
----------------

On release 2.2's layout the global route step had put 65 buffers on scan
input routes, in its setup repair of ``func`` timing. Functional sign-off
times the scan inputs through the ``SI`` pin's setup check, which the kit's
Liberty gives without a condition, so ``scan_en`` at 0 does not remove
them. Run 126 also cut the scan inputs' setup, in the flow and in ``func``,
and failed sign-off. Its crossing check read the scan inputs as asynchronous
inputs into the tiles (144 crossings with no bound), and its constrained
check found no bound on a ``clk`` to ``axi_clk`` scan link. The scan inputs
therefore stay timed in ``func`` and in the flow. In run 127 the global
route step added no cell on any scan input route, because release 2.2's 65
came with the buffering pass that the scan outputs set off (record 46). No
exception is needed.

16.3 Power readings
-------------------

Record 46 traced every scan output route net by net on release 2.2's
layout (run 123). By sign-off's instance power the 172 routes drew
0.0287 mW, of which 0.0146 mW was internal and switching power. Of the 982
buffers that the global route step left standing, 77 lay on the routes, and
all 982 drew 0.2969 mW. Record 47 traced the difference between sign-off's
reading of the top's own power (7.595 mW) and the power script's
(8.001 mW). Sign-off's activity run simulates the tiles from their RTL,
where ``scan_out`` is tied to 0, while the power script simulates the tiles'
netlists, whose chain ends toggled the routes (runs 124 and 125).

On release 2.3's layout the routes draw 0.0025 mW, leakage alone, the gates'
own power reads 0.0000 mW (below 0.05 uW) and the global route step
inserted no buffer (run 127). The cells common to both layouts draw
0.078 mW more, on the nets where the 905 functional buffers of release 2.2
had carried loads (record 48). The two readings of the top now agree at 7.376 mW. Sign-off's figure is the
one that the targets are judged on. The power script's reading includes the
routes' activity from the final netlists, so it serves the idle ratio and
the spare cost. The figures at TT are listed below, release 2.2's from its
release run (run 122) and release 2.3's from run 129.

.. table:: Power at TT, release 2.3 against release 2.2

   ====================================  ===========  ===========  ===============================
   Figure                                Release 2.2  Release 2.3  Target or limit
   ====================================  ===========  ===========  ===============================
   top's own, sign-off, 870 ps           7.595 mW     7.376 mW     at most 7.39 mW, and a fall of
                                                                   at least 0.0146 mW less the
                                                                   gates' power
   top's own, power script, 870 ps       8.001 mW     7.376 mW
   block, sign-off, 870 ps               158.52 mW    158.30 mW    at most 165.6 mW
   block, power script, 952 ps           145.68 mW    145.10 mW    at most 153.97 mW
   idle ratio of the top's own cells     12.11%       12.67%       at most 15%
   spare cost of that ratio              0.34 points  0.37 points  at most 0.5 points
   ====================================  ===========  ===========  ===============================

The idle ratio rises because the top's idle power stays while its full-load
power falls. Record 46 expected 13.29% if the whole 0.30 mW of the buffers
and routes had gone. The tile is run 108's layout, rebuilt byte for byte, so
its figures are release 2.2's.

17. RTL freeze
==============

The RTL is frozen at commit 8246d97. The outlines below are fixed from then
on. Every later change of the RTL needs a reason from a report, a review or a
failing test, named in its commit.

.. table:: Frozen outlines

   ==========  ======================  ============
   Level       Outline                 Area
   ==========  ======================  ============
   tile        42.228 x 96.120 um      4,059 um2
   top (die)   295.272 x 227.880 um    67,287 um2
   ==========  ======================  ============
