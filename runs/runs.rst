Runs
====

Each run that decided something has a record in this folder. WNS and TNS are setup figures at the slow corner in ns, hold at the fast corner once a clock tree exists. Area is standard-cell area as placed, and utilization is over the L free area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - note
   * - synth-1
     - b725275
     - synthesis (sizing script)
     - not timed
     - not timed
     - none
     - not routed
     - none
     - 664,322 at 4 taps
     - ``TAPS`` = 4 chosen
   * - place-1
     - e731a66
     - detailed placement, H = 1,100 um
     - not recorded
     - not recorded
     - none
     - not routed
     - none
     - 882,032 (75.0 %)
     - outline too small, H re-derived
   * - place-2
     - 2a1ce8e
     - detailed placement, H = 1,270 um
     - -2.017
     - -631.8
     - none
     - not routed
     - none
     - 880,352 (49.9 %)
     - logic depth in four units
   * - route-1
     - 5ef5e57
     - global route, stopped on overflow
     - -2.79
     - -364.2
     - 0.05
     - 1,065 (2,340 at the placement's reserves)
     - not routed
     - 913,780 after the clock tree
     - overflow in the west stack's channels
   * - place-3
     - aabe581
     - detailed placement
     - -1.176
     - -155.1
     - none
     - not routed
     - none
     - 50.5 % of the free area
     - front end and configuration port pins remain
   * - route-2
     - 3e2eff9
     - global route without overflow, detailed routing in its second pass
     - -1.67
     - -1,236.5
     - 0.05
     - 0 (Metal2 0.5, Metal3 0.4, above 0.1)
     - 20,254 after the first pass
     - 952,745 after the clock tree (54.0 %)
     - 80 um channels, tie cells shared beside the pins
   * - place-4
     - e16909f
     - detailed placement
     - -0.840
     - -38.7
     - none
     - not routed
     - none
     - 915,256 (51.9 %)
     - sequencer -0.54, back-end drivers -0.84
   * - place-5
     - d217e85
     - detailed placement
     - -0.418
     - -30.8
     - none
     - not routed
     - none
     - 937,475 (53.1 %)
     - configuration strobe depth into the sequencer
   * - place-6
     - 70a3600
     - detailed placement
     - -0.344
     - -6.9
     - none
     - not routed
     - none
     - 945,360 (53.6 %)
     - strobes from flops, negated delay kept ready
   * - route-3
     - 5d950f2
     - detailed routing, stopped in iteration 13
     - -0.551
     - -8.7
     - 0.03
     - 0 (Metal2 0.5, Metal3 0.4, above 0.1)
     - 22 router violations
     - 937,475 as placed (53.1 %)
     - first full pass; updater adapt path after the tree
   * - route-4
     - 4d7f480
     - GDS and full sign-off (SIGNOFF FAIL)
     - -6.676
     - -1,844 (755 endpoints)
     - -0.304
     - 0
     - 0 router violations; DRC and LVS pass
     - 946,494 as placed (50.4 %)
     - frozen RTL; detours round the south stack
   * - place-7
     - e7c9e77
     - global routing
     - -0.523 at global routing
     - -54.9
     - 0.05 after the clock tree
     - 0
     - not routed
     - 942,051 (50.1 %)
     - 200 um column beside the south stack
   * - place-8
     - 7919f19
     - clock tree (continued as route-5)
     - -0.029 placed, +0.008 after the clock tree
     - -0.395 placed, 0 after the clock tree
     - 0.05 after the clock tree
     - not routed
     - not routed
     - 942,245 (50.1 %)
     - setup repair after placement; scan enable held in the tree's setup repair
   * - route-5
     - 7919f19 to f76a044
     - GDS after the ECO, full sign-off (SIGNOFF FAIL)
     - -0.217 (recovery -0.834)
     - -2.28 (40 endpoints)
     - -0.097 at fast, -0.398 at slow
     - 0
     - 0 router violations
     - 942,245 as placed (50.1 %)
     - 200 um column; ECO with a full reroute; skew 1.73 ns after its clock wire repair
   * - reduced-1
     - 7919f19 to 4fc23ea
     - GDS after the ECO (reduced outline, base netlist and scan chains); not signed off
     - -0.79 placed, -1.40 after the clock tree, -2.295 after the ECO (its own extraction)
     - -1,153 after the ECO
     - -0.404 at fast after the ECO
     - 0
     - 0 router violations
     - 64,767 placed (54.1 %)
     - rebuffer chains, a 1.5 mm sequencer net; the ECO made timing worse
   * - eco-2
     - 2f182b7
     - second ECO on route-5's routing, GDS, ``make signoff`` (SIGNOFF FAIL, on a stale pending row and two open items)
     - -0.625 (10 endpoints)
     - -4.0
     - +0.017 at fast, +0.087 at slow
     - 0
     - 0 router violations, DRC passes
     - 1,032,192 final (48.9 % of the core by sign-off's count)
     - buffers at far SRAM pins; a 40-buffer rebuffer chain left by the ECO's setup repair
   * - reduced-2
     - 2f182b7 (ECO), c0157b8 (sign-off)
     - ECO on reduced-1's routing, GDS, ``make signoff VARIANT=reduced`` (SIGNOFF FAIL on slack and electrical, which had no pending rows)
     - -0.289 (132 endpoints)
     - -12.8
     - -0.033 at fast (5 endpoints)
     - 0
     - 0 router violations, DRC passes
     - 1,042,001 final (51.2 % of the core by sign-off's count)
     - sequencer registers beside the branches they serve; hold at one snapshot SRAM's data pins
   * - eco-3
     - 6ac18f3 (ECO), 7fe2f4e (sign-off)
     - ECO on route-5's routing, GDS, ``make signoff`` (SIGNOFF OPEN on slack and electrical)
     - -0.026 (1 endpoint, a configuration input)
     - -0.026
     - -0.037 at fast (3 endpoints, snapshot SRAM data pins)
     - 0
     - 0 router violations, DRC passes
     - 1,031,930 final
     - rebuffer chains removed after the repair; ECO repair on compounded extraction factors; shared snapshot flops
   * - place-9
     - b500809
     - detailed placement (base outline, new netlist); continues as eco-4
     - -0.462 before repair, 0.00 after (ideal clocks)
     - 0.00 after repair
     - not timed
     - not routed
     - none
     - 943,559 as placed (50.2 %)
     - SRAM pin flops held in their channels; four earlier attempts in the record
   * - eco-incremental-1
     - 7fe2f4e
     - incremental ECO trial on a copy of reduced-2's final database (15 buffers, 30 nets rerouted), outside the flow
     - not timed
     - not timed
     - not timed
     - not reported
     - 116 router violations (97 on untouched clock nets), 2 antenna nets
     - not recorded
     - the router misreads wires reordered by extraction (DRT-1010, segments on wrong layers); old guides harmless
   * - correlation-1
     - 7fe2f4e
     - analysis of route-5's routing and eco-3's ECO output (placement, global-route and extracted parasitics)
     - +0.009 estimated, -0.600 global route, -0.605 extracted
     - 0.0, -46.7, -22.4
     - +0.050, -0.192, -0.099 at fast
     - not routed again
     - none
     - unchanged
     - the ECO's extraction factors compounded after its first extraction
   * - skew-1
     - 7fe2f4e
     - analysis of the clock trees of eco-3 and reduced-2, and tree-stage trials on placement estimates
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - unchanged
     - ``clk_core`` skew 0.565 and 0.676 ns at slow; trial v5 0.523 ns on the base tree
   * - reduced-3
     - b500809
     - global routing (reduced outline, place-9's netlist), stopped with overflow after 273 extra iterations
     - -0.27 placed, -0.50 after the clock tree
     - -1.74 placed
     - +0.05 at fast after the clock tree
     - 4,614 after five iterations (separate run)
     - not routed
     - not recorded
     - held SRAM pin flops crowd the columns beside the south stack in the narrower outline
   * - eco-4
     - b500809
     - full rebuild of the base outline to GDS and ``make signoff`` (SIGNOFF FAIL on parasitics, open slack and electrical)
     - -1.648 (96 endpoints); +0.29 after the clock tree
     - -44.25
     - -0.029 at fast (7 endpoints)
     - 0
     - 0 router violations
     - 943,559 as placed (50.2 %)
     - held SRAM pin flops drive the detours round the macros; the ECO's closing table now equals sign-off
   * - release-1
     - 21a7319 (base), 62fdba9 (reduced routing)
     - base: GDS, sign-off record and release bars, views (SIGNOFF FAIL on parasitics, slack, electrical); reduced:
       global routing failed at 21a7319 (76 overflowing cells), passed at 62fdba9, stopped in detailed routing when
       the machine was replaced
     - base -0.307 (27 endpoints); reduced -0.142 after the clock tree
     - base -3.88
     - base +0.081 at fast
     - base 0; reduced 76, then 0
     - base 0 router violations, sign-off DRC passes
     - base 1,041,057 final
     - base: single-drive cells on long routed nets that the ECO sized on placement estimates; no release tagged
   * - release-2
     - e7c4297 to detailed routing, 6572ebd from the ECO
     - base: GDS, record, release bars, project checks and views (SIGNOFF FAIL on parasitics and slack); reduced:
       the ECO's global routing stopped with overflow
     - base -0.059 (4 endpoints); reduced -3.263 on estimates in the ECO
     - base -0.081
     - base +0.098 at fast
     - base 0; reduced ECO 20
     - base 0 router violations, sign-off DRC passes
     - base 1,042,681 final (49.2 %)
     - ECO on fitted wire values with a repair on its global routes: every slew and load limit met; the reduced
       routing detours nets by up to 3 mm to clear overflow
   * - eco-resize-1
     - 99fb31d
     - post-route resizing round on a copy of release-2's base database (47 cells, 81 nets routed again), outside
       the flow
     - +0.035 (from -0.059)
     - 0
     - +0.098 at fast
     - not reported
     - 0 router violations, no sign-off DRC
     - not recorded
     - drive-1 cells on the failing paths upsized; SPEF read instead of extraction, old guides kept
   * - release-3
     - af96e45 (base resize), 507f80a (reduced routing and ECO), 3a524b7 (reduced resize; base repeated)
     - both: GDS, record, release bars, project checks, views, pin comparison; base SIGNOFF FAIL on parasitics
       only, reduced on slack
     - base +0.032; reduced -0.290 (8 endpoints; -0.145 after the ECO)
     - base 0; reduced -0.829
     - base +0.098, reduced +0.099 at fast
     - 0 in both, the reduced outline at the base reserves (42.16 %)
     - 0 router violations, sign-off DRC passes
     - base 1,042,790 final (49.2 %)
     - resize stage after the ECO; reduced tap bank of tile 0 kept out of the column; the resize stage made the
       reduced sequencer paths worse
   * - release-4
     - f1054c5 (both resize stages), be1cd69 (sign-off)
     - both: GDS, full sign-off with the project's checks, record, release bars, views, pin comparison
     - base +0.077; reduced +0.051 (-0.145 after the ECO)
     - 0 in both
     - base +0.098, reduced +0.099 at fast
     - 0 in both (routing of release-3 kept up to the ECO)
     - 0 router violations, sign-off DRC passes
     - base 1,042,906 final (49.2 %), reduced 1,049,571 (51.5 %)
     - resize stage removes short repeaters, buffers drive-1-only gates on long nets, keeps registers' size and
       runs rounds that are kept only when setup improves
   * - hold-1
     - f1054c5 (databases of release-4), ac9ce9e with one change (trial T1)
     - census of the hold repairs' delay cells on both final databases; clock tree stage trial of the SRAM clock taps
     - +0.294 base, -0.940 reduced after the clock tree in T1 (+0.289 and -0.940 in the flow)
     - not timed
     - +0.097 base, +0.102 reduced (census, one SPEF)
     - not routed
     - none
     - unchanged
     - 273 of 465 (base) and 325 of 533 (reduced) delay cells stand on register links that meet hold without them,
       placed for the ECO's 0.15 ns margin; five SRAM clock pins tapped other SRAMs' branches
   * - skew-2
     - ac9ce9e with hold-1's T2 and skew-1's v5 in the clock tree stage (trial T3), and a west strip buffer before
       (T4) or a west strip branch after the tree (T5)
     - clock tree stage of both outlines on release-4's placements, placement estimates
     - +0.290 base, -0.940 reduced after the clock tree
     - not timed
     - not timed
     - not routed
     - none
     - unchanged
     - ``clk_core`` skew at slow, estimated: base 0.719 (flow), 0.660 (T3), 0.591 (T4), 0.486 ns (T5); reduced
       0.628, 0.513, 0.521, 0.375 ns; at fast with T5 0.417 and 0.354 ns (0.578 and 0.501 in the flow); on global
       routes (base) 0.530 to 0.490 ns at slow and 0.407 to 0.310 ns at fast, setup -0.316 to -0.350 ns
   * - release-5
     - ac9ce9e, fresh clone, empty build folder
     - both: ``make signoff`` from synthesis, release bars, views
     - base +0.077, reduced +0.051
     - 0 in both
     - base +0.098, reduced +0.099 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes
     - base 1,042,906 final, reduced 1,049,571
     - every stage file equal to release-4's (GDS up to its dates); base SIGNOFF FAIL on the command's parasitics
       fault only, reduced SIGNOFF PASS; logs lost with the machine before the record was written
   * - rebuild-6
     - 3ce0d8c (branch rebuild-6, ``runs/rebuild-6.patch``)
     - base: GDS and sign-off (SIGNOFF PASS, 29 passed); reduced to the ECO's routing
     - base -0.513 on the ECO's global routes (flow -0.391), -0.194 after the ECO, +0.070 after the resize stage,
       +0.0699 at sign-off;
       reduced -0.351 on the ECO's global routes (flow -0.340), -0.177 after the ECO (flow -0.145)
     - base -30.97, reduced -14.01 there
     - base +0.052 at sign-off; reduced +0.023 after the ECO
     - 0 after repair on the ECO's global routes
     - base: 0 router violations, sign-off DRC passes
     - base 1,038,000 final (sign-off's rounded figure)
     - ECO hold cells 33 and 13 (flow 370 and 326) with 0.05 ns on register links and 0.15 ns at SRAM pins; no
       SRAM clock pin tapped on another SRAM's branch; base sign-off PASS with hold +0.052 ns, parasitics passing
   * - release-6
     - 648a2eb (fresh clone) to the ECO, 00368a8 from the resize stage
     - both: ``make signoff`` to GDS and sign-off; base SIGNOFF PASS (29 passed), reduced SIGNOFF FAIL on the
       parasitics item only (the command's fault, now on ``sram_tie_net_87``)
     - base +0.070, reduced +0.058 (-0.156 after the resize stage at 648a2eb)
     - 0 in both
     - base +0.052, reduced +0.031 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes in both
     - base 1,038,049, reduced 1,042,732 final
     - resize stage chooses every edit from the paths failing at the start of a round, so the reduced outline's
       nand4_1 on the configuration port's path was buffered; ``clk_core`` skew 0.451 and 0.301 ns by sign-off
       (release-4 0.492, 0.377); pin comparison passes
   * - release-7
     - 8e12b4f, on release-6's databases
     - ``make signoff`` (no stage rebuilt), ``signoff run --release`` and ``make views`` on both; base SIGNOFF PASS
       (release bars 30 passed), reduced SIGNOFF OPEN on the parasitics item only (release bars FAIL on it)
     - base +0.070, reduced +0.058
     - 0 in both
     - base +0.052, reduced +0.031 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes in both
     - base 1,038,049, reduced 1,042,732 final
     - release 1.2; views read back in both modes at both corners; the ``tool:`` row tried again and still failing;
       OpenROAD's fanout misses on cell outputs are all antenna diodes; a clean checkout of 1004ae4 routes both outlines to release-6's databases file for file
   * - release-8
     - 4024ba3 (tag v1.2), fresh clone, empty build folder
     - ``make signoff`` from synthesis to GDS and sign-off on both; base SIGNOFF PASS (29 passed), reduced SIGNOFF
       OPEN on the parasitics item only; the project's checks and the pin comparison pass
     - base +0.070, reduced +0.058
     - 0 in both
     - base +0.052, reduced +0.031 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes in both
     - base 1,038,049, reduced 1,042,732 final
     - every database equal to release-6's (GDS but for its dates); ``tool:`` row tried again and still failing;
       the stricter antenna deck reads 3 reduced nets at 200.1 to 201.9 against 200
   * - release-9
     - 7d1507b to the resize stage, 8ab5660 from the closing stage
     - both: synthesis to GDS of the mended RTL and ``make signoff``; base SIGNOFF PASS (29 passed), reduced SIGNOFF
       PASS (30 passed); the project's checks and the pin comparison pass
     - base +0.079, reduced +0.079 (-0.041 before the closing stage)
     - 0 in both
     - base +0.023 (-0.010 before the closing stage), reduced +0.040 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes in both
     - base 1,041,692, reduced 1,049,868 final
     - closing ECO stage mends the last hold, clock edge, slew and setup misses; the parasitics item passes on both
       layouts and the ``tool:`` row is removed; ``clk_core`` skew 0.495 and 0.327 ns by sign-off
   * - release-10
     - 38098c4, fresh clone
     - ``make signoff``, stopped in detailed routing
     - clock tree stage base -0.012, reduced -0.980
     - not routed
     - not routed
     - 0 in both at global routing
     - not routed
     - not recorded
     - the frame decision reached the co-polar write side; mended in 5287b43 (``runs/release-12.rst``)
   * - release-11
     - 5287b43, then 727c31d, fresh clones
     - ``make signoff``, stopped in detailed placement (DPL-0036), then in global routing of the base outline
     - clock tree stage base +0.282, reduced +0.014
     - not routed
     - not routed
     - base 4 (GRT-0116)
     - not routed
     - not recorded
     - a repair buffer deep in the notch; then tile 0's nets crossing the column beside the south stack
   * - release-12
     - c56c0f7 fresh clone to GDS, sign-off at 1b2093c in the same checkout
     - both: synthesis to GDS and ``make signoff``; base SIGNOFF PASS (28 passed), reduced SIGNOFF PASS (29
       passed); the project's checks and the pin comparison pass
     - base +0.027, reduced +0.063
     - 0 in both
     - base +0.043, reduced +0.048 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes in both
     - base 1,077,545, reduced 1,082,304 final
     - layouts of the delay-256 mend; column density in both outlines; the first sign-off failed only on the
       testbench's SRAM model at time zero and the reduced outline's frozen check started too early
   * - release-13
     - ed0fdc0, fresh clone
     - both: synthesis to GDS; the sign-off command had passed LVS on both when the machine was shut down
     - base -0.039, reduced -0.171 after the closing stage (clock tree stage +0.037 and -0.027)
     - not recorded
     - met at fast in both, not recorded
     - 0 in both
     - not recorded
     - not recorded
     - layouts of the backlog discard; both outlines miss setup after the closing stage; the register upsizing of
       a796e88 followed (``runs/release-13.rst``)
   * - release-14
     - a796e88, fresh clone
     - both: synthesis to GDS and ``make signoff``; base SIGNOFF FAIL on setup and one M2.b spacing, reduced
       SIGNOFF FAIL on setup alone
     - base -0.039, reduced -0.149
     - base -0.039, reduced -0.159
     - base +0.019, reduced +0.041 at fast
     - 0 in both
     - 0 router violations; sign-off DRC base 1 (M2.b), reduced 0
     - not recorded
     - layouts of the backlog discard; both failing registers are clocked before their launching registers; the
       closing stage's clock step of 4cb57a2 reached -0.020 ns on a copy of the reduced resize database
       (``runs/release-14.rst``)
   * - release-15
     - f413e78 (closing stage of 5bb2a02), fresh clone on release-14's stages up to the resize stage
     - both: closing stage to GDS and ``make signoff``; SIGNOFF PASS on both, the project's checks and the pin
       comparison pass
     - base +0.018, reduced +0.027
     - 0 in both
     - base +0.019, reduced +0.042 at fast
     - 0 in both
     - 0 router violations, sign-off DRC passes in both
     - base 1,091,532, reduced 1,091,108 final
     - layouts of the backlog discard; the clock step at measured buffer delays and one net routed again
       (``runs/release-15.rst``)
   * - release-16
     - 6122c7e, fresh clone, empty build folder
     - base: synthesis to GDS and sign-off, SIGNOFF PASS and the project's checks pass, floorplan check open on utilization; reduced: failed in the ECO stage on a global-routing overflow
       of 12
     - base +0.078
     - base 0
     - base +0.038 at fast
     - base 0, reduced 12 in the ECO stage
     - base 0 router violations, sign-off DRC passes
     - base 1,128,261 final
     - layouts of the fade mend; the reduced outline congests beside the notch corner after the ECO stage's buffers
       (``runs/release-16.rst``)
