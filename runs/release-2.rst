release-2: both outlines rebuilt, the ECO on fitted wire values with a repair on its global routes
==================================================================================================

Both outlines were built again from an empty build folder, after the machine that held release-1's build folder
was replaced. The stages up to detailed routing ran at commit e7c4297, whose stage inputs equal those of 21a7319 for
both outlines up to the clock tree and those of 62fdba9 for the reduced outline's routing. The ECO and every later
step ran at commit 6572ebd, which changes only the ECO stage (``flow/eco.tcl`` and the new ``flow/wire_rc.tcl``), in
a second checkout on the same build folder; the content stamps carried the earlier stages over unchanged. Threads
were pinned at 7 for each outline.

What was run, in order:

1. ``make place VARIANT=base NUM_CORES=7``, then ``make route VARIANT=base NUM_CORES=7`` beside ``make route
   VARIANT=reduced NUM_CORES=7`` (e7c4297, 10:15 to 12:53 UTC).
2. At 6572ebd, for each outline: ``make gds VARIANT=V NUM_CORES=7``; ``signoff run signoff/demod.toml -D variant=V
   --only bench,size,placement,routing,power,slack,constrained,exceptions --record``; ``make signoff-level
   VARIANT=V SIGNOFF_FLAGS=--release`` (the release bars in full, then the scan, four-state, floorplan and net
   join checks and the clock report); ``make views VARIANT=V``.

The ECO change
--------------

release-1's base layout ended at setup -0.307 ns behind single-drive cells on long routed nets, which the ECO had
sized on placement estimates, and with 6 slews and 3 loads over their limits on nets that run round the south stack.
The ECO now estimates the nets that its repair edits with the wire values fitted on this design's routed database
(correlation-1), which read the drivers of the 30 longest nets at 0.93 of their extracted delay where the platform's
values read 0.80. After the repair it routes globally, repairs slew and capacitance once more on the global routes
with the fitted layer values, legalizes the new cells, routes the changed nets again incrementally and only then
routes in detail. Before the flow run, the repair on global routes was tried on a copy of the base clock tree
database (``estimate_parasitics -global_routing``, ``repair_design``, incremental global routing and
legalization): it ran without error and took 60 slews and 64 loads over their limits to none.

Base layout
-----------

The stages up to detailed routing repeat release-1's to the figure: setup +0.01 ns placed, +0.289 ns after the
clock tree with 95 hold buffers, 37.86 % global routing usage without overflow, and detailed routing to 0
violations at 11:49.

.. list-table::
   :header-rows: 1

   * - ECO step (12:04 to 14:04 UTC)
     - release-1
     - release-2
   * - SRAM pin and far clock sink buffers
     - 434 and 7
     - 434 and 7
   * - ``repair_timing -setup``, 0.1 ns margin, on estimates
     - +0.037 ns
     - +0.049 ns (9 endpoints short of the margin, sequencer first)
   * - hold buffers, 0.15 ns margin
     - 362
     - 370
   * - global routing of the ECO
     - 5.08 m, no figures taken
     - 5.11 m, 38.04 %, no overflow; setup -0.393 ns, hold +0.086 ns, 0 slews, 1 load over (fitted layer values)
   * - ``repair_design`` on the global routes
     - not run
     - 38 slews and 29 loads within its margins, 38 buffers, 23 cells resized; setup -0.391 ns by the same estimate
   * - antenna rounds after detailed routing
     - not recorded
     - 144 nets, then 3, then none
   * - closing table (fresh extraction)
     - setup -0.307 ns (TNS -3.88 ns), hold +0.081 ns, 6 slews, 3 loads, 7 fanouts
     - setup -0.059 ns (TNS -0.081 ns), hold +0.098 ns, 0 slews, 0 loads, 10 fanouts

The ECO's closing table::

    ECO results
                                       before        after
    setup WNS slow (ns)                -0.267       -0.059
    setup TNS slow (ns)                -8.238       -0.081
    hold WNS fast (ns)                 -0.021        0.098
    hold TNS fast (ns)                 -0.021        0.000
    max slew violations                    66            0
    max capacitance violations             71            0
    max fanout violations                   6           10

Its "before" column differs from release-1's (-8.31 ns, 10 slews, 19 loads) because that extraction is read over
placement estimates made with the fitted values, which the nets without wires keep. The global-route estimate read
setup about 0.33 ns worse than the extraction that followed, as correlation-1 found for the fitted values.

Sign-off, release bars (``--release``, 31 minutes, DRC 1,863 s)::

    FAIL  parasitics   slow_1p08V_125C: 1 of 69134 loaded nets have no or partial parasitics (unrouted or open?):
                       sram_tie_net_123 (and at typ and fast)
    FAIL  electrical   pending/*: nothing fails under the pending row demod-base:electrical: remove the row
    FAIL  slack        setup/func/slow_1p08V_125C: -0.059373 ns (at least 0),
                       u_engine.g_tile[0].u_tile.u_updater.carry_q[0]$_DFF_PN0_/Q to
                       u_engine.g_tile[0].u_tile.u_updater.shifted_q[2]$_DFF_PN0_/D; 4 of 13511 endpoints miss, by
                       0.08056 ns in all
    PASS  record, design, bench, placement, size, structure, coverage, antenna, grid, macros, corners, crossings,
          equiv, mutants, gatesim, exceptions, constrained, clocks, sdc, power, ir, routing, rtl, lvs, drc, goals
    SIGNOFF FAIL demod-base (not signed off): 26 passed; failed: parasitics, slack, electrical

Every electrical limit is met, and the electrical failure is only the release rule for a pending row that no longer
fails; the row is removed. The parasitics failure is release-1's tie net again, under signoff 1.6d. The setup miss
is local to tile 0's tap updater, and its first stage carries most of it::

     3  101.8305    0.6477    0.7741    3.0766 ^ u_engine.g_tile[0].u_tile.u_updater.carry_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2   56.5352    0.5325    0.4696    4.8986 v _130357_/Y (sg13g2_nand2_1)
                                       -0.0594   slack (VIOLATED)

The project's checks on the final database::

    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 69134 of 69134 nets in one piece

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release-1
     - release-2
   * - setup at slow
     - -0.307 ns, 27 endpoints
     - -0.059 ns, 4 endpoints
   * - hold at fast
     - +0.081 ns
     - +0.098 ns
   * - slew and load misses
     - 6 and 3
     - none
   * - cells placed, cell area
     - 69,350, 1,041,057 um2
     - 69,450, 1,042,681 um2 (49.2 %)
   * - wire
     - 3.79 m
     - 3.80 m
   * - power at the sign-off workload
     - 85.5 mW
     - 85.5 mW (clock network 36.1 mW)
   * - static IR drop
     - 0.148 %
     - 0.148 % (1.77 mV)
   * - ``clk_core`` skew, sign-off's clock check
     - 0.460 ns
     - 0.492 ns

The project's clock report on the final database reads ``clk_core`` 1.896 to 2.385 ns at slow (skew 0.489 ns; 0.283
ns at fast) and ``clk_xpol`` skew 0.180 ns, with the ``clk_core`` SRAM clock pins 0.45 to 1.05 ns ahead of the
registers' mean at slow.

.. image:: release-2-base.png

Views (``make views VARIANT=base``, 13 minutes, then ``make views-test-readback VARIANT=base``)::

    LEF PASS 2600.00 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2535000.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    READBACK PASS func at slow        (and func at fast, shift at slow, shift at fast)
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged
    PINS FAIL cfg_in_data[0] is Metal4 at (1611.840, 1299.640) in the abstract, Metal4 at (1612.320, 1299.640) in the pin table
    view read-back failed the moved pin as expected

Worst slack of each port group in mode ``func`` (ns), flat netlist with SPEF against the model, setup at slow and
hold at fast. The flat figures equal the project's constraints in every row.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at slow, flat / model
     - hold at fast, flat / model
   * - co-polar inputs
     - 2.523 / 2.645
     - 0.166 / 0.237
   * - cross-polar inputs
     - 1.634 / 1.645
     - 0.293 / 0.340
   * - configuration inputs
     - 0.033 / 0.272
     - 0.140 / 0.199
   * - configuration outputs
     - 1.983 / 2.032
     - 0.265 / 0.251
   * - steering word
     - 2.698 / 2.746
     - 0.205 / 0.193
   * - soft symbols
     - 2.658 / 2.708
     - 0.221 / 0.209
   * - scan inputs
     - 2.979 / 2.955
     - 0.112 / 0.183
   * - scan outputs
     - 3.443 / 3.496
     - 0.171 / 0.157
   * - reset pins
     - 4.189 / 5.018
     - none

Reduced layout
--------------

Placement, clock tree and global routing repeat release-1's: setup 0.00 ns placed, -0.142 ns after the clock tree
with 126 hold buffers, and 43.05 % usage without overflow with the reduced routing reserves. Detailed routing ended
at 12:53 with 1 violation left after its last iteration; the ECO removes every wire in any case.

The ECO stopped in its first global routing (13:53)::

    Total          1418431        659630           46.50%             3 /  2 / 20
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 362 GRT-0116

so the repair on global routes never ran, and the reduced layout has no final database from this run. The steps
before it:

.. list-table::
   :header-rows: 1

   * - ECO step
     - found
     - done
   * - rebuffer chains of four or more
     - 57 buffers
     - removed
   * - SRAM pin and far clock sink buffers
     - 434 pins, 42 sinks on 10 nets
     - buffered
   * - figures after the buffers (extraction over estimates)
     - setup -10.346 ns (TNS -4,189 ns), hold -0.541 ns, 579 slews, 205 loads
     -
   * - ``repair_design``
     -
     - 140 buffers in 296 nets, 326 cells resized
   * - ``repair_timing -setup``
     - 350 endpoints
     - -3.311 ns left (76 endpoints, ``g_tap[4].u_gate.u_cell/GATE`` of tile 0 last); 33 buffers of chains that it
       strung removed and a repair without buffering then left -3.263 ns (69 endpoints)
   * - ``repair_timing -hold``
     - 607 endpoints
     - 236 hold buffers

The same steps were replayed on the routed database outside the flow to read the worst path after the buffers. It
runs through nets of 0.65 to 0.68 pF driven by single-drive cells::

     8    0.652    4.083    2.924    5.396 ^ fanout21933/X (sg13g2_buf_1)
     5    0.680    4.303    3.655   11.101 ^ _138354_/Y (sg13g2_inv_1)
     1    0.672    6.300    4.304   17.429 v _138907_/Y (sg13g2_nand2b_1)
                                   -10.346   slack (VIOLATED)

On the routed database before the ECO, with placement estimates, the worst setup slack is -0.14 ns and the path
through that clock gate enable has +1.406 ns. A second replay that removed no chain read the same -10.346 ns after
the buffers, so the chain removal is not the cause. The loads are the routed wires themselves. ``report_wire_length
-detailed_route`` on the reduced and base routed databases (``5_route.odb``):

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - reduced, routed (um)
     - reduced, pin box (um)
     - base, routed (um)
   * - ``net21932`` (``fanout21933``)
     - 9
     - 2,818
     - 381 x 412
     - 148
   * - ``_051800_`` (``_138354_``)
     - 6
     - 2,930
     - 60 x 367
     - 248
   * - ``_052342_`` (``_138907_``)
     - 2
     - 3,013
     - 4 x 397
     - 321

The two-pin net runs 3,013 um for a 397 um span, about 1 mm on each of Metal3 to Metal5. The reduced outline's
global routing reached no overflow only after its extra iterations, which remove overflow by moving nets onto
detours, and the smaller reserves of 62fdba9 left it room to do so. Those detours, not the ECO, cost the 10 ns, and
the ECO's own global routing, with about 1,000 more cells, then found no way round (20 overflowing cells). Where
these nets lie was not read. The reduced outline needs its congestion removed in placement rather than by lower
reserves.

Verdict
-------

No release was tagged. The base layout improved from setup -0.307 to -0.059 ns and now meets every slew and load
limit, but still fails sign-off on those 4 endpoints and on the tie net that the sign-off extraction splits. The
reduced layout has no final database from this run.

Not run or not checked
----------------------

- The reduced layout's sign-off, record, views and ``make compare-pins`` (no final database).
- The mechanism of the tie net split was read on release-1's database only.
- The fitted wire values were taken from route-5's base routing and were not refitted on the reduced outline.
