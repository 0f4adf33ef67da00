release-14: both outlines of the backlog discard from a clean checkout, with the closing stage's register upsizing
=================================================================================================================

This run repeats release-13 with the closing stage of commit a796e88, which gives a drive-1 register with a slow
output edge on a failing path the drive-2 cell of its family. It was ``make signoff NUM_CORES=7
SIGNOFF_FLAGS=--record`` in a fresh clone of a796e88 with an empty build folder, from 18:39 UTC on 2026-12-24. Both
layouts were built to GDS by 23:20 and the sign-off command ran on both from 23:21 to about 00:30. Every stage up to the resize
stage gave the same figures as release-13, so the run also stands for release-13's lost sign-off.

Result
------

The base outline fails sign-off on setup and on one Metal2 spacing, the reduced outline on setup alone::

    FAIL  slack  35 of 36 items passed  (base)
      fail setup/func/slow_1p08V_125C: -0.038995 ns (at least 0), u_frontend.u_sequencer.fresh[1]$_DFF_PN1_/Q
      to u_frontend.u_sequencer.full_held[10]$_DFF_PN0_/D; 1 of 13816 endpoints miss, by 0.039 ns in all
    FAIL  slack  35 of 36 items passed  (reduced)
      fail setup/func/slow_1p08V_125C: -0.14913 ns (at least 0), u_engine.g_tile[0].u_tile.u_mac.first_c$_DFF_PN0_/Q
      to u_engine.g_tile[0].u_tile.u_mac.carry_q[0]$_DFF_PN0_/D; 2 of 13816 endpoints miss, by 0.1589 ns in all

    FAIL  drc  3 of 4 items passed  (base)
      fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1705.92, 1181.34) in demod
    SIGNOFF FAIL demod-base (not signed off): 26 passed; failed: drc, slack
    SIGNOFF FAIL demod-reduced (not signed off): 28 passed; failed: slack

Design, bench, coverage, mutants, equivalence, crossings, the gate-level runs, parasitics, electrical limits,
placement, routing, antennas, the power grid, IR drop, LVS and the reduced outline's frozen checks pass on both.
Hold is met: +0.019 ns at fast in the base outline and +0.041 ns in the reduced one. ``clk_core`` skew is 0.306 and
0.367 ns. The router reported no violation, and the Metal2 spacing in the base outline was not read before this
record was written. The project's own checks pass on both layouts, and ``make signoff`` ended with exit status 1 from the sign-off
verdicts alone::

    SCAN PASS 8 chains flushed in 1099 cycles, lengths 843 843 842 842 842 842 842 842 (both)
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words (both)
    FLOORPLAN CHECK PASSED (both)
    JOINS PASS 72774 of 72774 nets in one piece (base), 73020 of 73020 (reduced)
    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order

.. list-table::
   :header-rows: 1

   * - setup at slow (ns)
     - base
     - reduced
   * - clock tree stage
     - +0.037
     - -0.027
   * - ECO stage, final extraction
     - -0.182
     - -0.286
   * - resize stage
     - -0.001 (round 1 kept, round 2 discarded at -0.092)
     - round 1 discarded (-0.341), -0.286 kept
   * - closing stage
     - -0.039
     - -0.149
   * - sign-off
     - -0.039
     - -0.149

Cause
-----

Both failing paths end on registers that the register tree clocks well before the registers that launch them. The
reduced outline's carry register ``carry_q[0]`` of tile 0's MAC is clocked 0.157 ns before ``first_c``, which lies
on the other half of the tree, and its 36-level path through drive-1 gates misses by 0.149 ns. In the base outline
``full_held[10]`` of the sequencer is clocked 0.257 ns before ``fresh[1]``. The gate repairs of the ECO, resize and
closing stages work on the data path alone. The base outline's closing stage started from -0.001 ns on its own
extraction and ended at -0.039 ns; which of its edits cost the difference was not read.

Fix
---

Commit 4cb57a2 gives the closing stage a clock step: a register that fails setup while its clock arrives more than
0.1 ns before its launching register's gets one or two ``sg13g2_buf_1`` in front of its clock pin, as far as its own
hold slack at fast and the setup slack of the paths that it launches allow. On copies of this run's resize-stage
databases, at 4 threads:

.. list-table::
   :header-rows: 1

   * - closing stage, setup at slow (ns)
     - base
     - reduced
   * - release-14 (a796e88)
     - -0.039
     - -0.149
   * - with the clock step
     - +0.018 (1 register delayed, hold +0.019 ns at fast)
     - -0.020 (31 registers delayed, hold +0.041 ns at fast)

Not done
--------

No clean-checkout run has used the clock step, so neither outline is signed off, and no ``signoff run --release``,
``make views`` or integration-note update was made for these layouts.
