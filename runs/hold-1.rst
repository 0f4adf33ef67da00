hold-1: where the hold repair's delay cells come from, and trials of the SRAM clock taps
========================================================================================

Both outlines' release-4 databases (the ``4_cts.odb`` of the clock tree stage and the ``6_final.odb`` of the
finishing stage, commit f1054c5's flow), read with ``scripts/hold_census.tcl`` (``make hold-census``) in OpenROAD
26Q2 at one thread, and runs of the clock tree stage with changes to ``flow/cts.tcl`` (trials T1 and T2 below), at
one thread, in a second worktree with copies of the placed databases. The census reads the functional constraints
with ``scan_en`` free, as the hold repairs of the clock tree stage and the ECO do, and times the final databases on
the one SPEF that the finishing stage writes beside them, read for both corners (sign-off extracts each corner on
its own). Its hold WNS with ``scan_en`` free reads +0.097 ns (base) and +0.102 ns (reduced), where sign-off read
+0.098 and +0.099 ns in release-4. The clock tree databases are timed on placement estimates.

Where the delay cells stand
---------------------------

The final base database holds 465 delay cells of the hold repairs (95 from the clock tree stage, 370 from the ECO,
by their logs' ``RSZ-0032`` lines), the reduced one 533. Each chain was followed forward to what it feeds and back
to what starts its path. For a chain with one load, the table gives that load's hold slack with the chain's own
delay taken out (the worse of the two corners), and how many chains would meet hold without their cells with 0,
0.05 and 0.10 ns to spare. SRAM pins are named by the wrapper of their macro.

.. list-table:: base, final database
   :header-rows: 1

   * - path
     - cells
     - slack without them: min / median / max (ns)
     - met without, by 0 / 0.05 / 0.10 ns
   * - register to register, scan data input (SCD)
     - 258
     - -0.015 / +0.121 / +0.280
     - 257 / 245 / 183
   * - register to register, data input (D)
     - 16
     - +0.078 / +0.123 / +0.146
     - 16 / 16 / 11
   * - port to register D
     - 84
     - -0.131 / +0.009 / +0.040
     - 50 / 0 / 0
   * - port to register SCD
     - 4
     - -0.066 / -0.004 / +0.007
     - 1 / 0 / 0
   * - register to ``u_snap_3`` A_DIN, A_ADDR
     - 21, 2
     - -0.201 / -0.111 / -0.017; -0.042, +0.112
     - 0, 1
   * - register to ``u_align_xp_main`` A_DIN, A_ADDR
     - 11, 6
     - -0.438 / -0.348 / -0.077; -0.275 / -0.219 / -0.198
     - 0, 0
   * - register to ``u_align_xp_div`` A_DIN, A_ADDR
     - 5, 1
     - -0.347 / -0.305 / -0.181; -0.125
     - 0, 0
   * - register to ``u_snap_1``, ``u_snap_2``, ``u_align_cp_div`` A_DIN
     - 7, 3, 1
     - -0.056 to +0.146
     - 9 of 11 by 0
   * - to gates, or to several loads (not timed by the census)
     - 28, 18
     -
     -

.. list-table:: reduced, final database
   :header-rows: 1

   * - path
     - cells
     - slack without them: min / median / max (ns)
     - met without, by 0 / 0.05 / 0.10 ns
   * - register to register SCD
     - 310
     - +0.026 / +0.118 / +0.190
     - 310 / 295 / 207
   * - register to register D
     - 15
     - +0.087 / +0.117 / +0.160
     - 15 / 15 / 9
   * - port to register D
     - 91 (84 with one load)
     - -0.105 / +0.004 / +0.204
     - 44 / 7 / 7
   * - port to register SCD
     - 4
     - -0.026 / -0.003 / +0.003
     - 1 / 0 / 0
   * - register to ``u_snap_3`` A_DIN
     - 19
     - -0.227 / -0.097 / +0.035
     - 1 / 0 / 0
   * - register to ``u_align_xp_main`` A_DIN
     - 9
     - -0.337 / -0.254 / -0.224
     - 0 / 0 / 0
   * - register to ``u_align_xp_div`` A_DIN, A_ADDR
     - 1, 1
     - -0.192; -0.072
     - 0, 0
   * - register to ``u_snap_2`` A_DIN
     - 17
     - -0.023 / +0.036 / +0.098
     - 15 / 5 / 0
   * - register to ``u_align_cp_div`` A_DIN
     - 15
     - -0.019 / +0.009 / +0.032
     - 10 / 0 / 0
   * - register to ``u_snap_1`` A_DIN
     - 2
     - +0.086, +0.097
     - 2 / 2 / 0
   * - to gates, to ports, or to several loads (not timed by the census)
     - 21, 3, 9
     -
     -

So most delay cells are not on SRAM pins: 274 of 465 (base) and 325 of 533 (reduced) stand on register-to-register
links, almost all scan links, and on the final databases 273 and 325 of them have loads that would meet hold
without them (261 and 310 with 0.05 ns to spare). The launching and capturing clocks of those links lie close: the
capture clock is later by a median of 0.023 ns (base) and 0.024 ns (reduced) at the fast corner, the same as on the
6,305 and 6,263 scan links without delay cells (median 0.000 ns). Skew between chain neighbours is not what the
cells pay for.

Causes
------

The ECO's hold margin
  ``flow/eco.tcl`` repairs hold to 0.15 ns (``repair_timing -hold -hold_margin 0.15``) on every endpoint, because
  one routing read -0.15 ns at the snapshot stack's SRAM data pins after a repair that ended at +0.053 ns. A scan
  link between neighbouring flops reads about +0.12 ns at the final extraction, so the margin gives most of them a
  cell. At the clock tree stage, on placement estimates, the same links need cells with 0.05 ns of margin (55 in
  the base outline, median -0.012 ns without them; 104 in the reduced one, median -0.033 ns), because the estimated
  skew is larger there (``clk_core`` 0.719 and 0.628 ns at slow, against 0.489 and 0.379 ns on the final
  databases); once routed and repaired, they read +0.1 ns with the cell taken out.

SRAM clock pins tapped on another SRAM's branch
  The clock tree stage joins each SRAM clock pin to the tree net whose arrival plus 0.3 ns comes closest to the
  registers' mean less 1.0 ns, with a cost for distance. The nets that it searches include the SRAM clock branches
  that it built for the pins before, and in both outlines five pins took one of them (the stage's log): ``u_snap_1``
  A_CLK, ``u_align_xp_div`` B_CLK and ``u_align_xp_main`` B_CLK the stub of ``sram_clock_pin_0``, ``u_snap_3`` A_CLK
  that of ``sram_clock_pin_2``, and ``u_align_xp_main`` A_CLK the branch ``sram_clock_8``. The four ``clk_core``
  pins among them are then 0.1 to 0.35 ns later at slow than with a tap of the tree (trial T1 below).
  ``u_snap_3`` is the SRAM with the most delay cells in both final databases.

Write ports on the ``clk_xpol`` tree
  The A ports of ``u_align_xp_main`` and ``u_align_xp_div`` are clocked by ``clk_xpol``, whose register tree has
  a mean arrival of 1.02 to 1.11 ns at slow in the final databases. A clock 1.0 ns ahead of it would have to
  arrive within about 0.1 ns of the port, nearer than any tap; the stage's target was -0.165 ns (base) and
  +0.108 ns (reduced). The pins arrive at 0.49 to 0.80 ns at slow, in the clock tree and final databases: 0.28 to
  0.62 ns ahead of the registers at slow and 0.07 to 0.30 ns at fast, against the SRAM's hold time of 0.41 ns at
  fast. These ports take 23 (base) and 11 (reduced) delay cells.

Input ports
  84 chains run from an input port to a register's data input in each outline, and about half of their loads meet
  hold without them, none with 0.05 ns to spare. The port budgets take the registers' mean clock arrival, so a
  register whose clock is early against the mean needs the cell.

Trial T1: SRAM clock taps from the tree only
--------------------------------------------

In ``tree_taps`` of ``flow/cts.tcl`` a buffer named ``sram_clock_*`` is no longer followed, so every SRAM clock pin
is joined to a net of the tree itself::

       if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
   +       || [string match sram_clock_* [$inst getName]]} {

The stage ran with ``make cts VARIANT=base NUM_CORES=1`` and ``make cts VARIANT=reduced NUM_CORES=1`` on the
placed databases of release-4 (the same files as the flow's at f1054c5). SRAM clock pins against the register
mean, at slow and fast, from ``scripts/clock_report.tcl`` on placement estimates (negative is ahead):

.. list-table::
   :header-rows: 1

   * - pin
     - base, flow (ns)
     - base, T1 (ns)
     - reduced, flow (ns)
     - reduced, T1 (ns)
   * - ``u_snap_1`` A_CLK
     - -0.671 / -0.294
     - -0.945 / -0.424
     - -0.675 / -0.282
     - -0.807 / -0.324
   * - ``u_snap_3`` A_CLK
     - -0.769 / -0.376
     - -0.966 / -0.456
     - -0.719 / -0.344
     - -0.913 / -0.420
   * - ``u_align_xp_div`` B_CLK
     - -0.619 / -0.263
     - -0.970 / -0.423
     - -0.623 / -0.251
     - -0.738 / -0.283
   * - ``u_align_xp_main`` B_CLK
     - -0.601 / -0.251
     - -0.934 / -0.397
     - -0.605 / -0.239
     - -0.704 / -0.257
   * - ``u_align_xp_main`` A_CLK (``clk_xpol``)
     - -0.276 / -0.074
     - -0.380 / -0.112
     - -0.585 / -0.346
     - -0.694 / -0.390
   * - the other seven pins
     - -
     - within 0.025 ns of the flow
     - -
     - within 0.025 ns of the flow

Register skew, setup WNS after the stage and its hold repair changed little: ``clk_core`` skew 0.719 and 0.628 ns in
both, worst setup slack +0.294 ns against +0.289 ns (base) and -0.940 ns in both (reduced), and the stage's hold
repair inserted 96 cells against 95 (base) and 160 against 158 (reduced). That repair works to 0.05 ns on
estimates, and gives SRAM pins few cells: in the base outline 9 in both runs (4 at ``u_align_xp_div``, 4 at
``u_align_xp_main`` and 1 at ``u_snap_1`` in the flow's; 5 and 4 at the two ``clk_xpol`` write ports in T1's), in
the reduced outline none. The SRAM pins' cells come from the ECO. The stage's model of a branch, 0.3 ns from the tap to the
pin, is short for far pins: on T1's base database the branches took 0.27 to 0.30 ns over 242 to 313 um, 0.36 to 0.39 ns
over 501 to 566 um and 0.50 to 0.55 ns over 895 to 974 um (tap arrival from the stage's log, pin arrival from the
clock report, distance from the branch buffer to the pin buffer), about 0.19 ns plus 0.36 ns per mm. With that
model the taps of far pins would be chosen earlier.

Trial T2: the branch's delay in the tap choice
----------------------------------------------

T1 with the branch model above in the cost of ``flow/cts.tcl`` and a smaller weight for distance, which no longer
stands in for the branch's delay::

   -    set cost [expr {abs($arrival + 0.3 - $target) + 0.0005 * $far}]
   +    set cost [expr {abs($arrival + 0.19 + 0.00036 * $far - $target) + 0.0001 * $far}]

Run as T1, one thread each outline. The far pins now take early taps near the die's centre (the delay buffers
``delaynet_2`` to ``delaynet_5`` and the first levels of the register tree, 0.21 to 0.56 ns) instead of the nets at
0.56 to 0.99 ns that the flow took. Every ``clk_core`` SRAM clock pin is then 1.03 to 1.17 ns ahead of the register
mean at slow (target 1.0 ns) and 0.37 to 0.58 ns ahead at fast, against 0.60 to 1.20 ns and 0.24 to 0.60 ns in the
flow:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` SRAM clock pins, ahead of the register mean
     - flow
     - T1
     - T2
   * - base, slow (ns)
     - 0.601 to 1.200
     - 0.912 to 1.208
     - 1.056 to 1.169
   * - base, fast (ns)
     - 0.251 to 0.595
     - 0.397 to 0.599
     - 0.395 to 0.577
   * - reduced, slow (ns)
     - 0.605 to 1.060
     - 0.704 to 1.062
     - 1.026 to 1.123
   * - reduced, fast (ns)
     - 0.239 to 0.532
     - 0.257 to 0.533
     - 0.371 to 0.547

Register skew is unchanged (0.719 and 0.628 ns), worst setup slack after the stage +0.288 ns (base) and -0.940 ns
(reduced), and the stage's hold repair inserted 97 and 158 cells. The ``clk_xpol`` write ports are as in T1. With
the SRAM clocks 1.0 ns ahead, the SRAM input paths lose that time against the period; the read paths from the
SRAMs gain it. Neither was timed beyond the stage's worst slack.

Not done
--------

- None of these changes is in the flow. T1 and the changes below change the clock tree and every stage after it,
  so they wait for a full rebuild of both outlines. The release run of this session was started from the flow as
  it stood.
- Proposed for that rebuild: T2 (T1 with the branch model in the tap choice); the ECO's hold margin at 0.05 ns for
  every endpoint but the SRAM data and address pins, which keep 0.15 ns, as a hold uncertainty of 0.15 ns on the
  SRAM clock pins during the repair (on the base final database, ``set_clock_uncertainty -hold 0.15`` on
  ``u_snap_3``'s A_CLK took its A_DIN pins' worst hold slack from +0.120 to +0.020 ns and left ``u_snap_1``'s at
  +0.173 ns, so the timer applies it to that SRAM's checks only); and a clock for the ``clk_xpol`` SRAM write ports that does not rest on
  being earlier than that tree's registers, or a later ``clk_xpol`` register tree, whose cost to the port budgets of
  that clock has not been worked out.
- The census times the final databases on one SPEF for both corners, not on sign-off's extraction per corner; its
  hold WNS agrees with sign-off within 0.003 ns. Chains that feed gates or several loads are counted, not timed.
- No trial was routed, and the ECO's margin was not tried. T1 and T2 were judged on the clock tree stage's
  placement estimates only.
