release-3: the resize stage, and the reduced outline placed clear of its column (release 1.0)
============================================================================================

The base outline kept release-2's databases up to the ECO, since none of their inputs changed, and ran only the new
resize stage (``flow/eco_resize.tcl``) and the finishing stage, at 7 threads as before. The reduced outline was placed
again with the column between the notch and the south stack held at 40 % density in global placement, and routed
with the base outline's reserves. Its placement and clock tree ran at 7 threads, and its routing and every later
stage at 12. Both final databases correspond to commit 3a524b7: the base outline's resize stage ran again at that
commit, at 7 threads, and wrote a final DEF and netlist identical to those signed off at af96e45 (same MD5 sums).

What was run, in order (UTC):

1. Base, at af96e45: ``make gds VARIANT=base NUM_CORES=7`` (16:03 to 16:38); ``signoff run signoff/demod.toml -D
   variant=base --only bench,size,placement,routing,power,slack,constrained,exceptions --record``; ``make
   signoff-level VARIANT=base SIGNOFF_FLAGS=--release``; ``make views VARIANT=base``; ``make views-test-readback
   VARIANT=base``.
2. Reduced, at af96e45: ``make cts VARIANT=reduced NUM_CORES=7`` (16:37 to 17:03); two global routes of its clock
   tree database outside the flow, one at the base reserves and one at release-2's lower reserves (ORFS ``run``
   target, 4 threads each, ``global_route -congestion_iterations 30``).
3. Reduced, at 507f80a: ``make gds VARIANT=reduced NUM_CORES=12``, which routed (17:20 to 18:15) and ran the ECO
   (18:15 to 19:26); its resize stage stopped on one antenna violation.
4. Reduced, at 382f435 (the resizer's sizing and buffering added to the resize stage, antennas repaired): the resize
   stage stopped with DRT-0206. On a scratch copy, the same step with sizing only (3 threads) read -0.052 ns before
   routing.
5. At 3a524b7 (that step taken out again): ``make gds VARIANT=reduced NUM_CORES=12`` (20:04 to 20:40) and ``make gds
   VARIANT=base NUM_CORES=7``; for the reduced outline the record run and ``make signoff-level VARIANT=reduced
   SIGNOFF_FLAGS=--release``, ``make views VARIANT=reduced``, ``make views-test-readback VARIANT=reduced``; ``make
   compare-pins`` and ``make test-compare-pins``.

Base layout: the resize stage
-----------------------------

release-2's ECO ended at setup -0.059 ns on 4 endpoints in tile 0's updater, whose paths run through drive-1 gates
(``carry_q[0]``, an ``sg13g2_sdfrbpq_1``, drove 101.8 fF). The resize stage reads the ECO's closing SPEF files
instead of extracting, because an extraction in the session reorders the wires that the router then misreads
(eco-incremental-1). It gives every drive-1 cell on a failing path the drive-2 cell of its family, legalizes only
those cells, removes the wires of their nets and routes those nets again from incremental global routing::

    ECO resize: before, setup WNS -0.059 TNS -0.081, hold WNS 0.098
    max displacement           13.4 u
    ECO resize: 33 cells upsized, 81 nets routed again
        Completing 100% with 203 violations.
        Completing 100% with 139 violations.
        Completing 100% with 134 violations.
        Completing 100% with 0 violations.

    ECO resize results
                             before      after
    setup WNS slow (ns)      -0.059      0.035
    setup TNS slow (ns)      -0.081      0.000
    hold WNS fast (ns)        0.098      0.098

The 33 cells were 12 ``nand2``, 5 ``inv``, 4 each of ``a21oi``, ``buf`` and ``nor2``, 2 scan flops and one each of
``a21o`` and ``nor3``. The stage took 27 minutes. The eco-resize-1 trial upsized 47 cells on the same database for the
same +0.035 ns; it asked for up to 20 paths per group where the stage asks for 200, and skipped no family without a
drive-2 cell. Why the counts differ was not read.

Base layout: sign-off
---------------------

``signoff run --release`` ended in SIGNOFF FAIL on the parasitics item alone::

    PASS  slack        36 of 36 items passed, 262 s
    FAIL  parasitics   0 of 3 items passed, 256 s
    PASS  lvs          11 of 11 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1259 s
    SIGNOFF FAIL demod-base (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults

and the parasitics item reads the same net as in release-1 and release-2::

    1 of 69134 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_net_123

The net's wire in the final database, read with the database's wire decoder (``odb.dbWireDecoder``), is written as
separate paths, as the router writes every net. Five paths and a via meet at (1891.63, 100.80) um, which lies inside the Metal2
segment from (1891.63, 100.17) to (1891.63, 101.64) um and is neither of its ends::

    PATH Metal2
    POINT_EXT (1891.630, 100.170) ext 0
    POINT (1891.630, 101.640)
    ...
    PATH Metal2
    POINT (1891.630, 100.800)
    POINT (1892.640, 100.800)

The shapes overlap, so the net is whole in the GDS (LVS passes, and so does the project's net join check), but an
extraction that joins paths only where one ends on another reads it in two pieces. The item stays a 'tool:' row.

The record run failed its slack item only because the pending row for the base outline's setup no longer failed;
the row was removed before the release run. The project's checks passed on the final database::

    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823 (planned 824 823 823 823 823 823 823 823 )
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 69134 of 69134 nets in one piece

.. list-table::
   :header-rows: 1

   * - base figure (sign-off)
     - release-2
     - release-3
   * - setup, func, slow
     - -0.059 ns
     - +0.032 ns
   * - setup, shift, slow
     - not read
     - +5.982 ns
   * - hold, fast (func and shift)
     - +0.098 ns
     - +0.098 ns
   * - cell area
     - 1,042,681 um2 (49.2 %)
     - 1,042,790 um2 (49.2 %)
   * - wire
     - 3.796 m
     - 3.797 m
   * - power at the sign-off workload
     - 85.49 mW
     - 85.50 mW (36.14 mW clock)
   * - static IR drop
     - 0.148 %
     - 0.148 % (1.77 mV)
   * - ``clk_core`` skew (sign-off's clock check; project's clock report at slow and fast)
     - 0.492 ns; 0.489 and 0.283 ns
     - 0.492 ns; 0.489 and 0.283 ns

Every slew, capacitance and fanout limit is met (electrical 19 of 19), and DRC, LVS, antennas, IR drop, crossings,
equivalence, gate-level simulation and power pass.

Base layout: views
------------------

``make views VARIANT=base`` wrote every view and read it back::

    LEF PASS 2600.00 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2535000.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    READBACK PASS func at slow
    READBACK PASS func at fast
    READBACK PASS shift at slow
    READBACK PASS shift at fast
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged

The flat netlist with its SPEF read setup +0.032 ns at slow and hold +0.098 ns at fast, as sign-off did. The models
differ from the flat netlist at the ports as in release-2: at slow, inputs -0.024 to +0.239 ns (configuration input
most), outputs +0.048 to +0.053 ns and the reset pins +0.830 ns; at fast, hold +0.048 to +0.071 ns at the inputs and
-0.014 to -0.012 ns at the outputs. ``make views-test-readback`` failed the pin table with one pin moved by a track,
as it must::

    PINS FAIL cfg_in_data[0] is Metal4 at (1611.840, 1299.640) in the abstract, Metal4 at (1612.320, 1299.640) in the pin table

Reduced layout: placement
-------------------------

The reduced outline places the base outline's cells on 8.5 % less white space (1,410,380 against 1,542,008 um2 by
the global placer's count). In release-2 its placer filled the column between the notch and the south stack
(x = 1,300 to 1,495 um, y up to 650 um) to 68 % of its area, against 57 % in the base outline, and put 511 of the
512 flops of tile 0's tap bank there (median y = 451 um), while the tile's MAC unit sat at y = 822 um. Counted on
release-2's global routes, 187 of the 440 nets that crossed the column at y = 450 um on Metal2 or Metal4 belonged
to that tap bank; in the base outline the column held the updater and the snapshot logic, and no tap flop. Those
nets are the ones that overflowed at the stack's west end at the base reserves (release-1) and took detours of up
to 3 mm at the lower reserves (release-2).

``flow/column_density.tcl`` gives that column a soft blockage with a 40 % density limit before global placement.
Global placement reads a blockage's density limit and fills the rest of its sites with dummy cells (27,339 dummy
instances against 1,012), while detailed placement and the repairs ignore soft blockages::

    column 1300.00 7.56 1495.00 650.00 at 40 % density
    [INFO GPL-0009] Dummy instances:                 27339
    [INFO GPL-0019] Utilization:                    73.409 %

.. list-table::
   :header-rows: 1

   * - reduced, after global placement
     - release-2
     - release-3
   * - column cell area
     - 77,582 um2 (67.6 %)
     - 28,736 um2 (25.0 %)
   * - tile 0 tap flops south of y = 650 um
     - 511 of 512
     - 0 (median y = 716 um; its MAC unit at 872 um)
   * - strip east of the south stack
     - 78,522 um2 (63.8 %)
     - 83,196 um2 (67.6 %)
   * - setup after the placement repair (estimates)
     - 0.00 ns
     - -0.472 ns (2 endpoints, ``u_sequencer.skip``)
   * - setup after the clock tree (estimates, 0.3 ns margin)
     - -0.142 ns
     - -0.940 ns (``u_sequencer.skip[8]``)

The worst path after the clock tree runs from ``u_sequencer.fresh[0]`` to ``u_sequencer.skip[8]`` within about
350 um, through 35 ``sg13g2_buf_1`` in a row (``rebuffer21938`` to ``rebuffer21867``, 3.9 ns), all within 40 um of
each other. The placement stage's setup repair strung that chain, and it is already in the placed database. The ECO
removes rebuffer chains of four or more before it repairs (eco-3), so the figure after the tree does not bound the
result.

Global routing of the clock tree database, outside the flow:

.. list-table::
   :header-rows: 1

   * - reserves
     - overflow
     - usage
     - wire
     - setup (global routes)
   * - release-2's lower reserves, release-2 placement (flow run)
     - 0 after extra iterations
     - 43.05 %
     - 5.760 m
     - not read
   * - release-2's lower reserves, release-3 placement
     - 0 after extra iterations
     - 37.32 %
     - 5.125 m
     - -1.62 ns
   * - base reserves, release-3 placement
     - 0 after extra iterations
     - 42.16 %
     - 5.208 m
     - -1.58 ns

At the base reserves the wire is 2.6 % above the base outline's 5.076 m, close to the 2.9 % difference in
placement wirelength, so the extra iterations no longer buy their way out with detours. The reduced outline
therefore routes with the base outline's reserves, and the lower reserves were removed (507f80a).

Reduced layout: routing, ECO and resize stage
---------------------------------------------

The flow's global routing reproduced the side run to the figure (42.16 %, 5,208,026 um, no overflow), and detailed
routing followed the base outline's course (9,530, 3,995 and 3,500 violations after the first three iterations,
against 9,350, 4,491 and 3,867) to 0 violations in 55 minutes. The ECO then ran as on the base outline:

.. list-table::
   :header-rows: 1

   * - ECO step
     - base (release-2)
     - reduced (release-3)
   * - rebuffer chain buffers removed before the repair
     - 0
     - 37
   * - SRAM pin and far clock sink buffers
     - 434 and 7
     - 459 and 7
   * - after those buffers, on the extraction
     - setup -0.267 ns, hold -0.033 ns
     - setup -0.966 ns, hold -0.053 ns, 4 slews, 19 loads
   * - ``repair_timing -setup`` on estimates
     - +0.049 ns
     - +0.019 ns (44 chain buffers removed after it, 147 buffers)
   * - hold buffers
     - 370
     - 326
   * - global routing of the ECO
     - 5.11 m, 38.04 %, no overflow; setup -0.393 ns
     - 5.27 m, 42.63 %, no overflow; setup -0.426 ns
   * - ``repair_design`` on the global routes
     - 38 buffers; setup -0.391 ns
     - 38 buffers; setup -0.340 ns
   * - closing table, fresh extraction
     - setup -0.059 ns (TNS -0.081), hold +0.098 ns, 0 slews, 0 loads
     - setup -0.145 ns (TNS -0.317), hold +0.099 ns, 0 slews, 0 loads

release-2's reduced ECO had read -10.35 ns at the same point after its buffers and stopped in its global routing
with 20 overflowing cells. The paths that still fail run inside the sequencer, from ``u_sequencer.fresh[0]`` to
``u_sequencer.full_held[10]``, [12] and [14], through about 40 logic levels placed within 350 um of each other.

The resize stage upsized 38 drive-1 cells on those paths (-0.102 ns by its estimate on the old wires) and routed 86
nets again. Its first run stopped on one antenna violation, which the stage did not yet repair; with the antenna
repair added (one diode), it ended worse than it began::

    ECO resize results
                             before      after
    setup WNS slow (ns)      -0.145     -0.290
    setup TNS slow (ns)      -0.317     -0.829
    hold WNS fast (ns)        0.099      0.099

On the new wires the upsized flop ``fresh[0]`` (``sg13g2_sdfrbpq_2``) takes 0.478 ns from clock to output at its
26 fF load, where the drive-1 flop took 0.359 ns, and the two ``nand3_1`` left on the path (``_163778_``,
``_167681_``) drive 28 and 46 fF in 0.39 and 0.56 ns. Upsizing every drive-1 cell of a failing path suits the base
outline's misses, which were loads of about 100 fF on drive-1 cells, and does not suit a deep path of lightly loaded
gates. A trial of the resizer's own sizing as a second step (382f435) took the estimate to -0.052 ns with 8 more
cells, but detailed routing then stopped with DRT-0206 on net ``_076846_`` (from ``_163776_`` to ``_163778_``, one
pin without a guide), which was not read further, and the step was taken out again (3a524b7). The stage has no rule that
discards a round that makes setup worse. That is the next fix, together with placing the sequencer as one group
near the data path's centre.

Reduced layout: sign-off, views and pin comparison
--------------------------------------------------

``signoff run --release`` on the reduced layout ended in SIGNOFF FAIL on setup alone::

    fail setup/func/slow_1p08V_125C: -0.28981 ns (at least 0), u_frontend.u_sequencer.fresh[0]$_DFF_PN1_/Q to u_frontend.u_sequencer.full_held[10]$_DFF_PN0_/D; 8 of 13510 endpoints miss, by 0.8288 ns in all
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  frozen       2 of 2 items passed, 560 s
    PASS  lvs          11 of 11 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1373 s
    SIGNOFF FAIL demod-reduced (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

The project's checks passed (scan flush of 8 chains in 1,080 cycles, four-state, floorplan, ``JOINS PASS 69802 of
69802 nets in one piece``), and so did the views' read-back in both modes at both corners and the moved-pin test::

    LEF PASS 2497.28 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2401464.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    GDS PASS build/views/reduced/demod.gds: top cell demod of 2497.28 by 1300.0 um with 8 SRAMs merged

``make compare-pins`` on the two final layouts::

    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order

and ``make test-compare-pins`` failed its moved pin as it must.

.. list-table::
   :header-rows: 1

   * - reduced figure (sign-off)
     - reduced-2
     - release-3
   * - setup, func, slow
     - -0.289 ns (132 endpoints)
     - -0.290 ns (8 endpoints, TNS -0.829 ns)
   * - hold, fast
     - -0.033 ns
     - +0.099 ns
   * - slew, capacitance and fanout
     - 2 slews and 1 load over
     - every limit met
   * - cell area (utilization of the reduced free area by sign-off's count)
     - 1,042,000 um2
     - 1,049,578 um2 (51.5 %)
   * - wire
     - 3.929 m
     - 3.950 m
   * - power at the sign-off workload
     - 87.30 mW
     - 85.78 mW (35.72 mW clock)
   * - static IR drop, VDD / VSS
     - 0.165 / 0.153 %
     - 0.164 / 0.149 %
   * - ``clk_core`` skew by the project's clock report, slow and fast
     - 0.676 and 0.416 ns
     - 0.379 and 0.212 ns

Not run or not checked
----------------------

- ``make signoff`` from a clean checkout; the layouts were built stage by stage as listed above.
- A resize round that is kept only when it improves setup, and the sequencer placed as one group; the reduced
  layout's setup miss stands in ``signoff/pending``.
- The resizer's DRT-0206 on ``_076846_`` was not read further.
- The parasitics item remains a fault of the sign-off extraction (``signoff/pending``); the net join check stands in.
- The rebuffer chains of the placement repair were not investigated further; the ECO removes them.
