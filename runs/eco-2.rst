eco-2: base outline, second ECO on route-5's routing, and ``make signoff`` as a target
=====================================================================================

Frozen RTL, base outline (H = 1,300 um, W = 2,600 um), 8 threads. ``make signoff VARIANT=base NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran at commit 2f182b7. Every stage up to routing was current (the placement, clock tree
and routing of route-5, whose inputs have not changed since), so make ran the ECO stage of that commit, the
finishing stage, the sign-off command in full and then the project's scan, four-state and floorplan checks and
the clock report. The net join check came in a later commit (d039f08) and was run by hand on the same database.

Causes read on route-5
----------------------

On route-5's routed database before its ECO, with sign-off's slow extraction:

- ``u_align_cp_main.u_macro/B_ADDR[2]`` (2.10 ns edge, 0.60 allowed) is driven by a ``sg13g2_buf_1`` at
  (1757, 622) above the macro, while the pin lies on the macro's lower edge at (1826, 472): the net carries
  0.24 pF of wire round the macro's end. ``B_DOUT[15]`` drives 0.17 pF to a register above the macro in the same
  way. The resizer estimates such a net straight across the macro, so it does not see the detour.
- ``u_snap_3.u_macro/A_CLK`` is driven by its SRAM clock buffer (``sg13g2_buf_8``), which the clock tree stage
  places at its tap, through 0.296 pF: 0.48 ns edge at the pin, for an SRAM hold time of 1.13 ns, and the hold
  misses at that SRAM's data pins.
- ``clknet_7_65_0`` runs from (1698, 618) to six sinks in the channels below the stack, 300 to 470 um away: the
  300 ps clock edges at ``u_snap_3.macro_addr``.
- The routed constraints hold ``scan_en`` low, as the clock tree stage leaves them, so the first ECO's hold
  repair did not see the scan links that both modes check.

ECO of commit 2f182b7
---------------------

Before the run, the stage's repair was tried on a scratch copy up to a global route of every net: the repair
ended at +0.042 ns setup and +0.053 ns hold with no slew, capacitance or fanout violation, and the global-route
estimates then read -0.41 ns setup (sequencer registers), -0.15 ns hold at the snapshot SRAMs' data pins at the
slow corner, no electrical violation and no overflow. The stage's margins (0.1 ns setup, 0.15 ns hold) were set
from that drift. The run:

.. list-table::
   :header-rows: 1

   * - step
     - found
     - done
   * - buffers at SRAM pins whose nets reach more than 100 um
     - 364 pins
     - ``sg13g2_buf_16`` at clock pins, ``sg13g2_buf_4`` at the others, 8 um in front of the pin
   * - buffers for clock sinks more than 200 um from their driver, on nets that clock registers
     - 25 sinks on 5 nets
     - one ``sg13g2_buf_16`` a net, at the sinks' centre
   * - ``repair_design``, half the slew limit, 20 % capacitance margin
     - 243 slew, 2 capacitance and 7 fanout violations
     - 88 buffers in 99 nets, 158 cells resized
   * - ``repair_timing -setup``, 0.1 ns margin
     - 682 endpoints
     - WNS +0.069 ns; 93 buffers, 99 cells resized, 38 pin swaps
   * - ``repair_timing -hold``, 0.15 ns margin, ``scan_en`` free
     - 260 endpoints
     - WNS +0.150 ns; 241 hold buffers

Every signal net was then routed again: global routing 5.11 m, detailed routing 17,919, 4,513, 4,225, 63, 24,
12, 12, 0 violations, then two antenna rounds (152 nets, then 3) to none. The stage ran from 16:31 to 18:09.

Its closing table, from an extraction in the same session, read setup -0.948 ns and hold +0.020 ns. A fresh
extraction of the written database in a new session read setup -0.625 ns (TNS -4.0 ns) and hold +0.017 ns,
as sign-off did below, so the closing table of the stage is not a figure of record.

Sign-off
--------

``signoff run signoff/demod.toml -D variant=base --out build/signoff_base --record`` (inside ``make signoff``)::

    SIGNOFF FAIL demod-base (not signed off): 26 passed; failed: parasitics; open: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

    OPEN  slack        setup/func/slow: -0.62475 ns, u_updater.sum_q[0] to u_updater.round_q (tile 0);
                       10 of 13320 endpoints miss, by 4 ns in all
    OPEN  electrical   capacitance/func/slow and shift/slow: 3 pins over; u_snap_3.macro_din[30]/Q 325.1 fF,
                       u_snap_3.macro_addr[1]/Q 313.8 fF (at most 300)
    FAIL  parasitics   0 of 68215 loaded nets have no or partial parasitics, at each corner;
                       nothing fails under the pending row demod-base:parasitics: remove the row
    PASS  drc          862 KLayout rules, 4,450 s
    PASS  lvs, routing, antenna, crossings, clocks, power (86.9 mW), ir (0.21 %), gatesim, equiv, rtl, goals

Every other timing item passes: hold +0.087 ns at slow and +0.017 ns at fast in both modes (SRAM data pins of
``u_align_cp_div``), recovery +0.173 ns, removal, output budgets, and setup in the shift mode. The clock slew
limit holds with 103.5 ps worst at the typical corner (route-5 before its ECO: 305.6 ps), and every SRAM pin is
within its slew and capacitance limits (route-5 before its ECO: 54 and 54 pins over). The SRAM tie net that
route-5's extraction split is whole. The only FAIL is the stale ``parasitics`` row of ``signoff/pending``, which
is removed; the two open items have new rows:

- The setup miss lies on a path through a chain of 40 single-load ``rebuffer`` cells that the stage's own setup
  repair strung with placement estimates; on the new wires the chain is 0.6 ns slower than the repair saw.
  Removing chains is the first step of the stage, but it runs before the repair, not after it.
- The three register outputs drive snapshot SRAM nets that run round a macro of their stack.

With the renewed rows, ``signoff run signoff/demod.toml -D variant=base --only slack,electrical,parasitics --out
build/signoff_base_pending`` on the same database gave::

    OPEN  electrical   17 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        35 of 36 items passed
    SIGNOFF PARTIAL demod-base (not signed off): 1 passed; open: slack, electrical; not run: ...

``runs/signoff.csv`` holds the run's figures (``--record``). The project's checks in ``make signoff``::

    SCAN PASS 8 chains flushed in 1068 cycles, lengths 812 811 811 811 811 811 811 811
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 68215 of 68215 nets in one piece          (make check-joins, by hand)

The clock report (``scripts/clock_report.tcl``, over every register and SRAM clock pin) reads a ``clk_core`` skew
of 0.535 ns at slow and 0.293 ns at fast (0.596 ns at slow after the tree, 1.726 ns after route-5's ECO), and
``clk_xpol`` 0.215 ns at slow. The twelve SRAM clock pins arrive 0.18 to 0.44 ns ahead of their clock's mean at
slow, against 0.5 ns planned, since each now has a buffer of its own at the pin. make ended with a failure,
because the sign-off command did.

A second round that was stopped
-------------------------------

A second round on this database (``flow/eco_touch.tcl``, commit e4d21cd) removed the 39 buffers of the chain,
repaired setup to +0.077 ns and 3 hold endpoints with placement estimates, and routed again, incrementally, only
the nets whose pins had changed. Its detailed routing stopped at once with DRT-1010 (non-orthogonal wire) on 42
untouched wires at SRAM pins, which the router had written itself, and then on one port's; with every net on an
SRAM pin or a port stripped as well (1,237 nets), its first iteration ended at 647,019 violations (shorts and
minimum area on Metal2 to Metal5) and the second was no better at 70 %. The run was stopped and the stage taken
out of the flow (commit c0157b8). The reduced outline's round, started at the same time, was stopped with it.

.. image:: eco-2.png
   :width: 900

Routing congestion of the final layout, from the flow's final report (``final_congestion.webp.png``, scaled to
1,000 pixels with ImageMagick's ``convert -resize 1000x -colors 128``); the macros and the notch read as full:

.. image:: eco-2-congestion.png
   :width: 900
