route-4: frozen RTL routed and streamed, first full sign-off
============================================================

RTL of commit 4d7f480 (frozen), H = 1,300 um, global routing at the placement's reserves (Metal2 0.65, Metal3 0.5,
0.15 above), 6 threads. Stage times: synthesis 2 min 45 s, floorplan 25 s, global placement 8 min 13 s, detailed
placement 1 min 41 s, clock tree 5 min 13 s, global routing stage 11 min 19 s, detailed routing 1 h 42 min (of
which 60 min to the first clean iteration and the rest in two rounds of antenna repair), final report 3 min, GDS
merge 12 s. The final report and the GDS were run after ``flow/final_report.tcl`` was added (see below), from the
same routed database.

Flow results
------------

After the clock tree and its repair, setup at the slow corner was -0.082 ns and hold +0.05 ns at both corners::

    clock     corner   sinks  min (ns) mean (ns)  max (ns) skew (ns)
    clk_core  slow      6287     1.908     2.109     2.581     0.673
    clk_xpol  slow       203     1.024     1.207     1.577     0.553

Global routing ended without overflow, with Metal2 at 60.8 %, Metal3 at 61.8 %, Metal4 at 30.2 % and Metal5 at
27.5 %, and 5,312,232 um of wire. Antenna repair on the global routes found 196 violations and left none (124
jumpers, 103 diodes). Detailed routing::

    iteration    0       1      2     3    4    5    6    7
    violations   18,545  4,190  3,632 108  12   10   10   0

The ten that stayed for three iterations were Metal2 spacing on a tap clock gate's leaf net, which carries the
tree's non-default rule, and on one SRAM tie net, as in route-3. The router's antenna check then found 7 and 1
violations, repaired with 12 diodes and one more, each followed by an incremental detailed route, and ended with
none. 4,001,143 um of wire, 491,895 vias.

The flow's final report stopped with ``[ERROR ODB-1111] You cannot delete a system created obstruction``. The
database covers the notch of the L outline with obstructions of its own, on every layer, which the stock final
report tries to delete before it writes the DEF. ``flow/final_report.tcl`` now keeps those.

.. image:: route-4.png
   :width: 900

Sign-off
--------

``signoff run signoff/demod.toml`` ran in full on this database in about an hour, 55 min of it in DRC, and ended in
SIGNOFF FAIL::

    PASS  lock, design, bench, coverage, mutants, size, placement, macros, grid, antenna, routing, lvs, drc,
          corners, sdc, constrained, exceptions, goals
    FAIL  slack        setup -6.676 ns at slow (755 of 13,320 endpoints), recovery -0.831 ns,
                       hold -0.304 ns at fast (35 endpoints, first scan_in[6] to u_cp_div.input_data[11])
    FAIL  electrical   slew 293 pins over at slow (worst u_align_cp_main.u_macro/A_DIN[7] 2.881 ns),
                       capacitance 129 pins over (worst B_DOUT[19] 406.5 fF against 64),
                       8 scan_in ports drive logic with no buffer
    FAIL  clocks       clock slew 267.8 ps against 150 at typical on 2 pins of u_snap_0's registers
    FAIL  parasitics   308 of 67,820 nets with no or partial parasitics, all SRAM tie nets
    ERROR gatesim, equiv, rtl, structure, crossings, power, ir
                       yosys: final.v:263365: ERROR: Failed to detect width for identifier \sram_tie_15!
    ERROR record       runs/signoff.csv has no row for demod

DRC (main and extra rules), LVS, routing and antennas passed, so the layout itself is clean. Setup at the typical
corner missed by 0.668 ns on 63 endpoints, hold missed at every corner. The rows of ``signoff/pending`` carry these
figures. The project's scan flush did not run on the final netlist either (Verilator: ``Instance has the same name
as variable: 'sram_tie_141'``). The four-state check passed after the Icarus patch of the read stage.
The steps of ``make signoff`` were run one by one on this database (the sign-off command with
``-D variant=base``, the scan flush, the four-state check, the floorplan check on its placement and the clock
report), not through the target, which was written in the same session and rebuilds from a changed floorplan.


Cause of the timing misses
--------------------------

The worst setup path at the slow corner, read with the flow's own extraction, runs from the snapshot controller to
a tap register through two nets of about 0.5 pF each, where placement estimated 0.15 and 0.10 pF::

    u_backend.u_snapshot.first_branch_d3[0]$_DFF_PN0_/Q        2.559
    _114450_/Y (sg13g2_inv_1, 5 loads, 0.520 pF)               4.879
    place20930/X (sg13g2_buf_1, 0.316 pF)                      7.222
    place18901/X (sg13g2_buf_1, 0.500 pF)                     10.131
    u_engine.g_tile[0].u_tile.g_tap[14].value[2] D            14.208   slack -5.403

``place18901`` stands at (1,325.8, 351.5) um in the column between the notch and the south stack, and its load at
(1,130.4, 748.4) um. Its route runs east on Metal5 over the stack to x = 2,045 um and returns::

    + ROUTED Metal4 ( 1332480 249900 ) ( * 266280 )
      NEW Metal5 ( 1332480 249900 ) ( 2045280 * )
      NEW Metal4 ( 2045280 249900 ) ( * 259560 )

The macros block Metal1 to Metal4 and Metal5 runs east to west, so every net from the south stack's channels to the
north can only rise through the 40 um column between the notch edge and the stack, or go round the stack's east end.
The two channels hold up to about 320 such nets, which the column cannot carry, so many go round, about 2 mm each. The same
detours load the co-polar buffer's SRAM pins (``B_DOUT`` up to 406 fF against 64 fF) and the clock and scan paths in
the column. The west stack's channels open east into the core.

The fix, judged in place-7 before the next full run, widens the column to 200 um. The column counts from the base
outline's notch edge (x = H), so that the reduced outline also keeps the macros in place.

A timing ECO stage on this routed database (remove fillers, ``global_route -start_incremental``, ``repair_timing``
on the flow's own extraction, legalization of the changed cells, rerouting of their nets) was written and tried,
and it stopped at its first repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_157443_/Y' and net '_070094_' at grid
    (1645200, 1141200): found route to 1 pins, expected 3

The message suggests that the incremental global router held no complete routes for nets that detailed routing
had already wired, which was not investigated further. The stage was taken out of the flow again, since it cannot run as written, and the
detours it would have had to buffer are removed at their cause instead.

The parasitics check failed on 308 tie nets of the SRAMs: each net carried the name of its tie cell
(``sram_tie_N``), so the SPEF node ``sram_tie_N:8`` named a pin of that cell. The nets are now ``sram_tie_net_N``.
