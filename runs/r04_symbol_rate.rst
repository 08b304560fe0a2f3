.. ----------------------------------------------------------------------------
.. r04_symbol_rate.rst  Sustained symbol rate below the goal
.. ----------------------------------------------------------------------------

==================================
Run 8: sustained symbol rate
==================================

The testbench's workload run measured 24.967 GSym/s on the RTL of commit
54ac6df, against the specification's goal of 25.2 GSym/s. No stream showed
an idle cycle, but the tiles started two cycles apart each. Tile k raised
``sample_ready`` 488 + 2k cycles after START, because the seed unit hands out
one seed every two cycles and each tile started as soon as its own seed and
the first levels were there. The 2,260 beats of each tile were therefore
spread over 2,282 cycles of the measuring window.

The fix holds the first level broadcast until every tile of round 0 holds
its seed (commit 8246d97). All tiles then raise ``sample_ready`` in the same
cycle, 2 cycles after the levels arrive.

.. table:: Symbol rate of the workload run

   ==================  ===========  ============
   Commit              Rate         Window
   ==================  ===========  ============
   54ac6df (before)    24.967       2,282 cycles
   8246d97 (after)     25.210       2,260 cycles
   ==================  ===========  ============

The start latency rose by about 24 cycles and stays well inside the
specification's 1024.
