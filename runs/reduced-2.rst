reduced-2: the reduced outline after the ECO of 2f182b7, and ``make signoff``
=============================================================================

Reduced outline (H = 1,300 um, W = 2,497.28 um), base netlist and scan chains, the placement, clock tree and
routing of reduced-1. The ECO stage of commit 2f182b7 ran at 6 threads (``make gds VARIANT=reduced``, 16:36 to
18:41, beside eco-2's ECO at 8 threads), and ``make signoff VARIANT=reduced NUM_CORES=6 SIGNOFF_FLAGS=--record``
ran at commit c0157b8, which has the same ECO: it ran the finishing stage again, the sign-off command in full and
the project's checks.

ECO
---

.. list-table::
   :header-rows: 1

   * - step
     - found
     - done
   * - rebuffer chains of four or more
     - 46 buffers (the clock tree stage's)
     - removed
   * - buffers at SRAM pins whose nets reach more than 100 um
     - 382 pins
     - ``sg13g2_buf_16`` at clock pins, ``sg13g2_buf_4`` at the others
   * - buffers for far clock sinks
     - 13 sinks on 5 nets
     - one ``sg13g2_buf_16`` a net
   * - ``repair_design``
     - 390 slew, 1 capacitance and 5 fanout violations
     - 110 buffers in 118 nets, 281 cells resized
   * - ``repair_timing -setup``, 0.1 ns margin
     - 636 endpoints
     - WNS -0.159 ns with placement estimates (74 endpoints left, sequencer registers last); 161 buffers, 230 cells
       resized, 138 pin swaps
   * - ``repair_timing -hold``, 0.15 ns margin, ``scan_en`` free
     - 499 endpoints
     - WNS +0.150 ns; 545 hold buffers

Global routing 5.23 m, detailed routing 18,224, 4,163, 3,778, 63, 6, 0 violations, then antenna rounds of 135
and 3 nets to none. The stage's closing table read setup -1.866 ns before and -0.804 ns after (TNS -303.3 and
-118.5 ns), hold -0.074 and -0.032 ns; as in eco-2 that closing extraction is not a figure of record. A fresh
extraction of the written database read setup -0.289 ns (TNS -12.8 ns) and hold -0.033 ns, as sign-off did.
reduced-1's ECO had left setup at -2.295 ns by its own extraction.

Sign-off
--------

``signoff run signoff/demod.toml -D variant=reduced --out build/signoff_reduced --record``::

    SIGNOFF FAIL demod-reduced (not signed off): 28 passed; failed: slack, electrical;
    not applicable: rebuilt, levels, faults, record

    FAIL  slack        setup/func/slow: -0.28868 ns, u_cp_main.arrival to u_sequencer.full_held[10];
                       132 of 13320 endpoints miss, by 12.83 ns in all
                       hold/func and shift, fast: -0.033144 ns, u_snap_3.macro_din[7] to u_snap_3.u_macro/A_DIN[7];
                       5 endpoints; typical: -0.017848 ns, 1 endpoint
    FAIL  electrical   slew/func and shift, slow: 2 pins over; _201905_/B 2.545 ns (at most 2.507)
                       capacitance: 1 pin over; u_tile.g_tap[15].value[29]/Q 300.5 fF (at most 300)
    PASS  frozen       2 of 2 items (against the base outline's final database)
    PASS  drc          862 KLayout rules, 4,941 s
    PASS  lvs, routing, antenna, crossings, clocks (worst clock edge 94.6 ps at typical), parasitics,
          power (87.3 mW), ir (0.16 %), gatesim, equiv, rtl, goals (die_area_um2 3,246,464)

The setup miss is the sequencer's, as in reduced-1: its registers sit beside the branches they serve, and the
worst path runs from the co-polar main branch's arrival flag to ``full_held``. The hold misses are at one
snapshot SRAM's data pins, 0.03 ns short of the 0.15 ns margin that the repair met with estimates. The run failed on
these two groups because the reduced outline had no rows in ``signoff/pending``; its two open items now have
rows.

With the new rows, ``signoff run signoff/demod.toml -D variant=reduced --only slack,electrical --out
build/signoff_reduced_pending`` on the same database gave::

    OPEN  electrical   15 of 19 items passed
    OPEN  slack        31 of 36 items passed
    SIGNOFF PARTIAL demod-reduced (not signed off): 0 passed; open: slack, electrical; not run: ...

The project's checks in ``make signoff``::

    SCAN PASS 8 chains flushed in 1068 cycles, lengths 812 811 811 811 811 811 811 811
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 68948 of 68948 nets in one piece

and ``make compare-pins`` on the two final layouts (eco-2 and this one)::

    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order

The clock report reads a ``clk_core`` skew of 0.676 ns at slow and 0.416 ns at fast, and ``clk_xpol`` 0.174 ns
at slow. Eleven of the twelve SRAM clock pins arrive 0.175 to 0.403 ns ahead of their clock's mean at slow, and one
0.080 ns after it, against 0.5 ns ahead planned. The final layout has 69,162 cells and 1,042,001 um2 of cell
area (51.2 % of the core by sign-off's count). ``runs/signoff.csv`` holds the run's figures. make ended with a
failure, because the sign-off command did.

.. image:: reduced-2.png
   :width: 900

Routing congestion of the final layout, from the flow's final report (``final_congestion.webp.png``, scaled to
1,000 pixels with ImageMagick's ``convert -resize 1000x -colors 128``); the macros and the notch read as full:

.. image:: reduced-2-congestion.png
   :width: 900
