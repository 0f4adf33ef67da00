skew-2: leaf buffers for registers on upper tree nets and a west strip branch, with the SRAM clock taps of hold-1
=================================================================================================================

Trials T3, T4 and T5 of the clock tree stage. T3: trial T2 of hold-1 (SRAM clock taps from the tree only, with the branch's delay in
the tap choice) and, before the SRAM clock buffers in ``flow/cts.tcl``, proposed change 1 of skew-1 (trial v5
there): every group of registers hung on an upper net of the ``clk_core`` register tree is moved behind a
``sg13g2_buf_16`` of its own at the group's centre, followed by ``estimate_parasitics -placement``. The code is
skew-1's, with the buffer's location rounded to database units. Run with ``make cts VARIANT=base NUM_CORES=1`` and
``make cts VARIANT=reduced NUM_CORES=1`` in a second worktree on copies of release-4's placed databases (the
flow's at f1054c5), then ``scripts/clock_report.tcl`` and ``scripts/clock_skew_groups.tcl`` (``DEMOD_SPEF=estimate``)
at one thread. All figures are placement estimates at the slow corner unless marked fast.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` registers (6,383)
     - base, flow
     - base, T3
     - reduced, flow
     - reduced, T3
   * - min / mean / max (ns)
     - 1.909 / 2.131 / 2.628
     - 2.037 / 2.141 / 2.697
     - 1.841 / 2.040 / 2.469
     - 1.956 / 2.043 / 2.469
   * - skew at slow (ns)
     - 0.719
     - 0.660
     - 0.628
     - 0.513
   * - skew at fast (ns)
     - 0.578
     - 0.599
     - 0.501
     - 0.481
   * - register groups moved behind a buffer
     - -
     - 24
     - -
     - 12
   * - worst setup slack after the stage (ns)
     - +0.289
     - +0.290
     - -0.940
     - -0.940
   * - delay cells of the stage's hold repair
     - 95
     - 101
     - 158
     - 158

The early end rose by 0.13 and 0.12 ns, as in skew-1. The late end did not move in the reduced outline and rose by
0.07 ns in the base one, where the fast corner's skew grew by 0.02 ns, so the gain at slow is 0.06 ns (base) and
0.12 ns (reduced). The late end is in both outlines the strip between the core's west edge and the west stack
(``north-west, beside the west stack``: 72 registers, mean 2.571 ns, up to 2.697 ns in the base outline; 94, mean
2.374 ns, up to 2.469 ns in the reduced one) and, in the base outline, the west ends of the west stack's channels
(up to 2.681 ns). In the base outline the 48 latest registers, 2.588 to 2.697 ns, are those whose path holds a wire
of 0.3 to 0.5 ns. The latest register of the base outline reads::

   2.697 u_backend.u_snapshot.u_snap_0.read_data[9]$_DFF_PN0_     (24, 1019) north-west, beside the west stack
         clkbuf_7_0_0_clk_core_regs                   ( 859,  915) in 1.781 out 1.905
         clkbuf_leaf_42_clk_core_regs                 (  19, 1002) in 2.355 out 2.696

Its leaf buffer stands at x = 19 um and is driven from x = 859 um, across the west stack. Without those registers
(the 48 in the base outline, the strip's 94 in the reduced one) the next latest are in the notch column and the
south stack's channels (up to 2.513 ns base, 2.327 ns reduced), which would leave 0.48 ns (base) and 0.37 ns
(reduced).

These registers take the snapshot SRAMs' read data at their pins, which face the strip, so a placement blockage on
the strip (skew-1's suggestion) would move them away from the pins that finding them there is meant to serve. A
branch of their own keeps them in place (trial T4 below).

Trial T4: the west strip behind a buffer of its own
---------------------------------------------------

T3 with one step more in ``flow/cts_sram.tcl``, before the tree is built: the registers on ``clk_core`` whose cell
lies west of the westmost macro (70 in the base outline, 90 in the reduced one) are moved onto a net of their own,
driven from ``clk_core`` by a ``sg13g2_buf_16`` at their centre. The tree builder takes that buffer as it takes the
clock gates (``Clock net "clk_core" for macros has 17 sinks``), builds a tree below it and balances it with them.
Run as T3:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` registers
     - base, T3
     - base, T4
     - reduced, T3
     - reduced, T4
   * - min / mean / max at slow (ns)
     - 2.037 / 2.141 / 2.697
     - 1.940 / 2.173 / 2.532
     - 1.956 / 2.043 / 2.469
     - 1.857 / 2.071 / 2.377
   * - skew at slow (ns)
     - 0.660
     - 0.591
     - 0.513
     - 0.521
   * - skew at fast (ns)
     - 0.599
     - 0.421
     - 0.481
     - 0.366
   * - strip registers, mean at slow (ns)
     - 2.571
     - 1.960
     - 2.374
     - 1.957
   * - worst setup slack after the stage (ns)
     - +0.290
     - +0.292
     - -0.940
     - -0.962
   * - delay cells of the stage's hold repair
     - 101
     - 117
     - 158
     - 144

The strip went from the late end to the early end: the balancing with the gates leaves its registers 0.1 to 0.2 ns
ahead of the others, and the whole tree's mean moved 0.03 ns later. The late end is now the notch column under
tile 0's updater (up to 2.532 ns base, behind a tree net from a buffer at (1549, 654) um to its leaf buffer at
(1454, 45) um, across the south stack's row band) and the west ends of the west stack's channels. At fast the skew fell by 0.18 ns (base) and 0.12 ns (reduced). A strip buffer whose tap
is chosen after the tree is built, as T2 chooses the SRAM clock taps, would place the strip at the mean instead of
ahead of it; it was not tried.

T4's change to ``flow/cts.tcl`` and ``flow/cts_sram.tcl`` against ac9ce9e, which holds T1, T2 and T3 too, is
``runs/skew-2-t4.patch`` (``git diff`` of the trial's worktree).

Trial T5: a branch of its own for the west strip, tapped after the tree
-----------------------------------------------------------------------

T3, and in ``flow/cts.tcl`` after the SRAM clock buffers: the leaf buffers of the register tree that stand west of
the westmost macro (11 in both outlines, which also feed the west ends of the west stack's channels) are taken off
their parent nets, which cross the stack. They are driven instead by strip buffers (``sg13g2_buf_16``, at most
eight leaf buffers each, two here) at their leaves' centre, fed by one ``sg13g2_buf_16`` beside the tree net whose
arrival plus 0.31 ns and 0.36 ns per mm of distance to the strip comes closest to the register mean at slow, the
model of T2 with one leaf stage added. The tap chosen was ``clknet_3_0_1_clk_core_regs`` at 1.392 ns for a target of
2.038 ns (base) and ``clknet_3_1_0_clk_core_regs`` at 1.188 ns for 1.944 ns (reduced). The change is
``runs/skew-2-t5.patch`` against ac9ce9e (T1, T2, T3 and T5).

.. list-table::
   :header-rows: 1

   * - ``clk_core`` registers
     - base, flow
     - base, T5
     - reduced, flow
     - reduced, T5
   * - min / mean / max at slow (ns)
     - 1.909 / 2.131 / 2.628
     - 2.028 / 2.138 / 2.513
     - 1.841 / 2.040 / 2.469
     - 1.962 / 2.041 / 2.337
   * - skew at slow (ns)
     - 0.719
     - 0.486
     - 0.628
     - 0.375
   * - skew at fast (ns)
     - 0.578
     - 0.417
     - 0.501
     - 0.354
   * - strip registers, min / mean / max at slow (ns)
     - 2.390 / 2.571 / 2.697 (T3)
     - 2.200 / 2.229 / 2.249
     - 2.279 / 2.374 / 2.469 (T3)
     - 2.140 / 2.190 / 2.245
   * - west stack channels, max at slow (ns)
     - 2.681 (T3)
     - 2.259
     - 2.297 (T3)
     - 2.191
   * - worst setup slack after the stage (ns)
     - +0.289
     - +0.290
     - -0.940
     - -0.935
   * - delay cells of the stage's hold repair
     - 95
     - 94
     - 158
     - 160

The strip now lies 0.09 ns (base) and 0.15 ns (reduced) after the mean, inside the main hump; the model's 0.31 ns is
a little short for this branch. The late end is now the notch column (up to 2.513 ns in the base outline, through
the tree net from a buffer at (1544, 669) um to its leaf buffer at (1454, 60) um, and 2.337 ns in the reduced one)
and, in the base outline, the south stack's channels (2.513 ns). The early end is the register
tree's upper-net registers no longer (T3). These are estimates; the routed nets round the south stack were 0.22 ns
later than estimated in the reduced outline of skew-1, so the notch column's late end is likely to grow once
routed, and skew-1's south-east trees (v8) address it.


T5 at global route
------------------

T5's base clock tree database was taken through the flow's global routing step (ORFS ``do-5_1_grt``, one thread,
44 minutes including pin access; the step ran its extra iterations and ended without overflow), and both it and the
flow's own ``5_1_grt.odb`` of release-4 were read with ``scripts/clock_report.tcl`` and
``scripts/clock_skew_groups.tcl``, which estimate parasitics from the global routes:

.. list-table::
   :header-rows: 1

   * - base, global routes
     - flow (release-4)
     - T5
   * - ``clk_core`` min / mean / max at slow (ns)
     - 1.920 / 2.112 / 2.450
     - 1.940 / 2.114 / 2.430
   * - skew at slow / fast (ns)
     - 0.530 / 0.407
     - 0.490 / 0.310
   * - west strip, min / mean / max at slow (ns)
     - 2.299 / 2.389 / 2.450
     - 1.940 / 1.969 / 1.990
   * - worst setup slack (ns)
     - -0.316
     - -0.350

On global routes the flow's skew is 0.19 ns smaller than its placement estimate (0.530 against 0.719 ns), and T5
gains 0.04 ns at slow and 0.10 ns at fast. Its strip is 0.15 ns early there, where it was 0.09 ns late on placement
estimates: the branch's long trunk is estimated faster on its global route. The tap model of T2 and T5 was fitted on
placement estimates and should be fitted on global routes, or the strip's tap chosen again after global routing.
Setup on global routes read 0.034 ns worse with T5; the paths behind that were not read.

Not done
--------

- T3 to T5 were not routed, and they are not in the flow: like T1 and T2 they change the clock tree stage and every
  stage after it, and wait for a full rebuild of both outlines. T5's strip buffers drive long trunk and branch
  nets whose slew was not checked.
- Skew-1's south-east trees (v8) and a skew target for the stage were not tried with T5.
- The trial's figures are placement estimates; skew-1 found the routed clock nets round the south stack 0.22 ns
  later than estimated in the reduced outline.
