skew-2: leaf buffers for registers on upper tree nets, with the SRAM clock taps of hold-1
=========================================================================================

Trial T3 of the clock tree stage: trial T2 of hold-1 (SRAM clock taps from the tree only, with the branch's delay in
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
branch of their own, with its tap chosen as the SRAM clock taps are in T2 (from the tree's arrival and the branch's
delay over its length) would keep them in place. It was not tried.

Not done
--------

- T3 was not routed, and it is not in the flow: like T1 and T2 it changes the clock tree stage and every stage after
  it, and waits for a full rebuild of both outlines.
- The west strip branch above, skew-1's south-east trees (v8) and a skew target for the stage were not tried.
- The trial's figures are placement estimates; skew-1 found the routed clock nets round the south stack 0.22 ns
  later than estimated in the reduced outline.
