release-3: the resize stage on the base outline, and the reduced outline placed clear of its column
====================================================================================================

The base outline kept release-2's databases up to the ECO, since none of their inputs changed, and ran only the new
resize stage (``flow/eco_resize.tcl``, commit af96e45) and the finishing stage, at 7 threads as before. The reduced
outline was placed again with the column between the notch and the south stack held at 40 % density in global
placement, and routed with the base outline's reserves (commit 507f80a). Its placement and clock tree ran at 7
threads and its routing and later stages at 12.

What was run, in order:

1. Base, at af96e45: ``make gds VARIANT=base NUM_CORES=7`` (16:03 to 16:38 UTC); ``signoff run signoff/demod.toml -D
   variant=base --only bench,size,placement,routing,power,slack,constrained,exceptions --record``; ``make
   signoff-level VARIANT=base SIGNOFF_FLAGS=--release``; ``make views VARIANT=base``; ``make views-test-readback
   VARIANT=base``.
2. Reduced, at af96e45: ``make cts VARIANT=reduced NUM_CORES=7``; two global routes of its clock tree database
   outside the flow, one at the base reserves and one at release-2's lower reserves (ORFS ``run`` target, 4 threads
   each, ``global_route -congestion_iterations 30``).
3. Reduced, at 507f80a: ``make gds VARIANT=reduced NUM_CORES=12``.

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

Reduced layout: routing and later stages
----------------------------------------

Running at the time of this record (``make gds VARIANT=reduced NUM_CORES=12`` from 17:20 UTC).

Not run or not checked
----------------------

- The reduced layout's detailed routing, ECO, resize stage, sign-off and views, and ``make compare-pins``, at the
  time of this record.
- The parasitics item remains a fault of the sign-off extraction (``signoff/pending``); the net join check stands in.
- The rebuffer chains of the placement repair were not investigated further; the ECO removes them.
