release-1: both outlines rebuilt from an empty build folder, sign-off, release bars and views
=============================================================================================

Both layouts were built from one netlist, from a clean checkout and an empty build folder, with the SRAM pin flops
left to the placer (``DEMOD_HOLD_SRAM_FLOPS`` = 0). The base layout is the work of commit 21a7319; the reduced
layout's stages up to the clock tree are too, and its routing, ECO and finishing stages are those of commit
62fdba9, which adds the reduced layout's routing reserves and leaves every stage input of the base layout and the
reduced layout's earlier stages unchanged (their content stamps are equal at both commits). Threads were pinned:
7 for the base layout, 7 and then 8 for the reduced layout.

What was run, in order:

1. ``make signoff NUM_CORES=7 SIGNOFF_FLAGS="--release --record"`` at 21a7319 (06:02 UTC). It built the base
   layout to GDS, and the reduced layout beside it from 06:20. The reduced layout's global routing ended with
   overflow (below). On the base layout the sign-off command stopped at once with::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   so that target ran only the project's checks on the base layout. ``make release`` (e7c4297) now runs the record
   and the release bars in two runs.
2. The reduced layout from global routing: ``make signoff-level VARIANT=reduced NUM_CORES=8`` at 62fdba9, in a
   second checkout on the same build folder (08:19 UTC).
3. On each final database: ``signoff run signoff/demod.toml -D variant=V --only
   bench,size,placement,routing,power,slack,constrained,exceptions --record``, then ``signoff run signoff/demod.toml
   -D variant=V --release`` in full, each with its own ``--out``; then ``make views VARIANT=V``.
4. ``make compare-pins`` and ``make test-compare-pins`` once both final databases existed.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - figures
   * - synthesis, 06:02 to 06:05
     - 121,717 cells as mapped (sign-off's count), 6,585 registers
   * - floorplan and placement, to 06:20
     - ``0 held cells released``; setup +0.01 ns after repair with ideal clocks; 64,819 cells
   * - clock tree, to 06:27
     - setup +0.289 ns at slow, hold +0.05 ns at fast after 95 hold buffers; ``clk_core`` skew 0.719 ns at slow;
       SRAM clock pins 0.60 to 1.20 ns ahead of the registers' mean at slow
   * - global routing, to 06:35
     - no overflow, 37.86 % usage, 5.08 m
   * - detailed routing, to 07:36
     - 0 violations, no antenna violation
   * - ECO, 07:36 to 09:15
     - on the extraction: setup -0.267 ns (TNS -8.31 ns), hold -0.033 ns at fast, 10 slew, 19 capacitance and 6
       fanout violations after 434 buffers at far SRAM pins and 7 at far clock sinks; repair to +0.037 ns setup and
       +0.150 ns hold (362 hold buffers) on placement estimates; every net routed again to 0 violations
   * - ECO closing table
     - setup -0.307 ns (TNS -3.88 ns), hold +0.081 ns, 6 slew, 3 capacitance and 7 fanout violations

The project's checks in ``make signoff``::

    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 69063 of 69063 nets in one piece

The clock report on the final database reads ``clk_core`` 1.888 to 2.341 ns at slow (skew 0.453 ns; 0.293 ns at
fast), ``clk_xpol`` skew 0.176 ns, and the ``clk_core`` SRAM clock pins 0.52 to 1.07 ns ahead of the registers'
mean at slow.

The release run (``--release``, 22 minutes; DRC 1,296 s without the kit's extra rules and density, which the sign-off
command leaves out of a release of over 10,000 cells)::

    PASS  drc, lvs, routing, antenna, placement, macros, grid, power, ir, crossings, structure, size, equiv, rtl,
          gatesim, bench, coverage, mutants, corners, clocks, sdc, constrained, exceptions, goals, record
    FAIL  parasitics   1 of 69063 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_net_123
    FAIL  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst u_backend.u_snapshot.u_snap_3.macro_read$_DFF_PN0_/SCE
                       2.66 ns (at most 2.507); capacitance/func/slow_1p08V_125C: 3 pins over; worst
                       u_backend.u_snapshot.u_snap_2.macro_enable$_DFF_PN0_/Q 337.3 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.30749 ns (at least 0),
                       u_backend.u_snapshot.first_branch_d3[1]$_DFF_PN0_/Q to
                       u_engine.g_tile[0].u_tile.g_tap[2].value[26]$_DFF_PN0_/D; 27 of 13511 endpoints miss, by 3.876 ns in all
    SIGNOFF FAIL demod-base (not signed off): 26 passed; failed: parasitics, slack, electrical

Figures: hold +0.081 ns at fast (worst of both modes), power 85.5 mW at the sign-off workload, static IR drop
0.148 %, ``clk_core`` skew 0.460 ns by sign-off's clock check, 69,350 placed cells, cell area 1,041,057 um2
(49.2 % of the core by sign-off's count), 3.79 m of wire, coverage 98.2 % of lines and 96.1 % of branches, 27 of 30
and 17 of 20 mutants caught. Under ``--release`` an item in ``signoff/pending`` still fails, so the verdict is FAIL
where a run without ``--release`` reads OPEN for slack and electrical.

The ECO's closing table equals sign-off's setup figure to the last digit, as in eco-4. The five reported paths all
start at ``u_snapshot.first_branch_d3[1]`` and end at ``value[26]`` of tile 0's taps, across the die::

     2   90.2369    0.5747    0.7219    2.7892 ^ u_backend.u_snapshot.first_branch_d3[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8  171.0215    1.0823    1.0140    3.8031 ^ fanout22075/X (sg13g2_buf_1)
     8   47.9666    0.4764    0.7134    4.5165 v _115729_/Y (sg13g2_inv_1)
     7  147.6606    0.7633    0.7782    5.2947 v place19866/X (sg13g2_buf_1)
     1  101.4912    1.3489    1.4502    6.7449 ^ _140795_/Y (sg13g2_a21oi_1)

Single-drive cells carry routed loads of 100 to 170 fF. The ECO sized them on placement estimates, which read the
path 0.34 ns better than the routed database. The electrical misses are the scan enable pins of ``u_snap_3``'s
control flops and two ``u_snap_2`` flops whose nets run round the south stack to the SRAM pins.

The parasitics failure is the one of eco-4 on another SRAM tie net. In the final database the tie net's wire has
paths that start inside another path's Metal2 segment at (1891.63, 100.8) um, over the ``A_BIST_REN`` pin, with no
junction; in sign-off's SPEF the branch to ``A_BIST_ADDR[0]`` and ``A_BIST_ADDR[1]`` has no resistor path to the tie
cell::

    11 *240843:A_BIST_ADDR[0] *124092:73 0.6204
    12 *124092:73 *124092:75 0.5324
    13 *124092:73 *240843:A_BIST_ADDR[1] 0.3212

while LVS on the GDS and the project's join check find the net in one piece. ``signoff/pending`` holds it as a
'tool:' row, with the join check standing in.

Views of the base layout (``make views VARIANT=base``, 15 minutes): every read-back passed::

    LEF PASS 2600.00 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2535000.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    READBACK PASS func at slow        (and func at fast, shift at slow, shift at fast)
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged

Worst slack of each port group in mode ``func`` (ns), flat netlist with SPEF against the model, setup at slow and
hold at fast. The flat figures equal the project's constraints in every row.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at slow, flat / model
     - hold at fast, flat / model
   * - co-polar inputs
     - 2.497 / 2.623
     - 0.121 / 0.195
   * - cross-polar inputs
     - 1.659 / 1.674
     - 0.290 / 0.339
   * - configuration inputs
     - 0.048 / 0.275
     - 0.136 / 0.192
   * - configuration outputs
     - 1.936 / 1.984
     - 0.242 / 0.229
   * - steering word
     - 2.713 / 2.761
     - 0.202 / 0.190
   * - soft symbols
     - 2.518 / 2.566
     - 0.226 / 0.214
   * - scan inputs
     - 2.936 / 2.915
     - 0.116 / 0.191
   * - scan outputs
     - 3.511 / 3.564
     - 0.175 / 0.162
   * - reset pins
     - 4.193 / 5.016
     - none

.. image:: release-1-base.png

Reduced layout
--------------

.. list-table::
   :header-rows: 1

   * - stage (UTC)
     - figures
   * - placement, from 06:20, commit 21a7319
     - setup 0.00 ns after repair with ideal clocks
   * - clock tree
     - setup -0.142 ns at slow after hold repair and detailed placement (``u_sequencer`` ``skip[35]`` first),
       ``clk_core`` skew 0.695 ns at slow
   * - global routing, commit 21a7319
     - stopped with 76 overflowing global cells after 118 iterations, all at x 1,483 to 1,526 um and y 115 to
       403 um, the west end of the south stack
   * - global routing, commit 62fdba9, from 08:19
     - no overflow, 43.05 % usage (Metal3 reserve 0.35, 0.10 on Metal4 and Metal5)
   * - detailed routing
     - still running at 10:07 UTC, when the machine was replaced; the build folder was lost with it

Before 62fdba9, global routing was tried on a copy of the clock tree database with three Metal3 reserves (the
other layers as the base layout): 0.45 left 33 overflowing cells, 0.40 left 15, and 0.35 with 0.10 on Metal4 and
Metal5 none (43.35 %). That setting became ``flow/global_route_reduced.tcl``.

The reduced layout therefore has no final database from this run: its sign-off, record, release bars, views and
the pin comparison were not run.

Verdict
-------

Release 1.0 did not go out from this run. The base layout ended in SIGNOFF FAIL (parasitics, slack and electrical,
above) and its record row in ``runs/signoff.csv`` is this run's; the reduced layout stopped in detailed routing
when the machine was replaced, so neither ``make compare-pins`` nor the reduced views ran. The base layout's final
database and views were lost with the build folder; their figures above are this run's logs as read before then.
No commit was tagged.
