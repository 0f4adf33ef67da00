route-5: base outline routed, ECO and full sign-off
===================================================

Frozen RTL, base outline (H = 1,300 um, W = 2,600 um), 8 threads. The run began at commit 7919f19 (placement,
place-8), took its clock tree at 9a12c68 and its ECO at f76a044, whose changes to ``flow/eco.tcl`` and the
sign-off configuration came from a sign-off run on this run's own routed database (below).

Placement, clock tree and routing
---------------------------------

Placement and the clock tree are in place-8: placed WNS -0.029 ns, and after the tree +0.008 ns setup and +0.05 ns
hold, skew of ``clk_core`` 0.596 ns at the slow corner. Global routing had no overflow, with Metal2 at 61 %, Metal3
at 59 %, Metal4 at 31 % and Metal5 at 22 % of their resources and 5.08 m of wire (route-4: 5.31 m). Detailed
routing took 71 minutes at 8 threads::

    [INFO DRT-0195] Start 0th optimization iteration.     Completing 100% with 9399 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.     Completing 100% with 86 violations.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.   Completing 100% with 0 violations.
    [INFO GRT-0012] Found 13 antenna violations.
    [INFO DRT-0195] Start 3rd guides tiles iteration.     Completing 100% with 0 violations.
    [INFO ANT-0002] Found 0 net violations.

Sign-off before the ECO
-----------------------

The routed database was finished without the ECO (a copy outside the flow's variant) and the sign-off command ran
on it with every check but the bench, coverage, mutants and DRC. Placement, structure, size, grid, antennas,
macros, corners, equivalence, exceptions, constraints, SDC, gate-level simulation, power (86.2 mW), routing, RTL,
static IR drop (0.20 %) and LVS passed. The misses::

    FAIL  crossings    2 crossings with no [[crossing]] entry: u_frontend.u_xp_div.write_pointer[8] (clk_xpol) to
                       u_frontend.u_xp_div.u_sync_write_pointer.sync_stage1[8] (clk_core), and the same in u_xp_main
    FAIL  parasitics   1 of 67424 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_net_123
    FAIL  electrical   slew 54 pins over at slow; worst u_align_cp_main.u_macro/B_ADDR[2] 2.098 ns (at most 0.5952)
                       capacitance 54 pins over; worst u_snap_0.u_macro/A_DOUT[15] 290.4 fF (at most 64)
    FAIL  slack        setup -0.605 ns at slow, 126 of 13320 endpoints; hold -0.141 ns at slow, -0.099 ns at fast,
                       at SRAM data and address pins
    FAIL  clocks       slew 305.55 ps (at most 150) at typical, u_snap_3.macro_addr[5]/CLK; 7 of 6490 pins over

The crossing is the top bit of each cross-polar Gray write pointer, which synthesis merges with the equal top bit of
the binary pointer; the configuration now names it, as it already named the merged bit of the drop count. The slow
corner of sign-off takes 1.12 times the extracted capacitance (``IHP_rcx_patterns.rules is nominal only``), where
the ECO's own extraction had read -0.459 ns with nominal values; the ECO now reads a scaled copy for each corner.
The clock pins sit on upper tree nets that run several hundred microns into the south stack's channels; on that
database ``repair_clock_nets -max_wire_length 200`` inserted 114 buffers in 59 nets and left no clock pin over
150 ps at the typical corner with placement estimates. In the tie net's extraction two of its pins
(``A_BIST_ADDR[0]`` and ``[1]`` of ``u_snap_3``) form a piece of their own, which suggests that the router joined
them to the rest of the net through the macro's pin shape.

ECO
---

The ECO stage (``flow/eco.tcl`` of commit f76a044) read the routed database with its own extraction, scaled to
1.12 and 0.88 times the capacitance for the slow and fast corners, and repaired it with placement estimates for the
nets it changed:

.. list-table::
   :header-rows: 1

   * - step
     - found
     - done
   * - ``repair_clock_nets -max_wire_length 200``
     - 59 long clock wires
     - 114 buffers
   * - ``repair_design``, half the slew limit, 20 % capacitance margin
     - 278 slew and 57 capacitance violations
     - 194 buffers in 231 nets, 109 cells resized
   * - ``repair_timing -setup``, 0.05 ns margin
     - 383 endpoints, WNS -1.201 ns, TNS -151.5 ns
     - WNS +0.055 ns; 50 buffers, 76 cells resized, 31 pin swaps
   * - ``repair_timing -hold``, 0.05 ns margin
     - 154 endpoints, WNS -0.229 ns (SRAM data pins at the fast corner)
     - WNS +0.050 ns; 149 hold buffers

Every signal net was then routed again from global routing. Detailed routing reached no violation in its eighth
iteration (9,844, 4,576, 4,183, 126, 14, 13, 13, 0), and two rounds of antenna repair took 61 and then 2 nets
to none::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.   Completing 100% with 0 violations.
    [INFO GRT-0012] Found 61 antenna violations.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 84881 filler instances.
    write_db build/flow/results/ihp-sg13g2/demod/base/6_1_fill.odb

The stage then stopped in its closing table with ``[ERROR STA-0341] incomplete command at end of file``, so make
recorded it as failed. The script had been rewritten on disk while the stage ran (the full global routing of
commit 4fc23ea), and the Tcl ``source`` of OpenSTA reads a script as it runs it, so the rest of the file no longer
matched. Every step up to the written database had run, and its log shows each step of the script in order. The
finishing stage (final report and GDS) and the sign-off were therefore run by hand on that database, and at the
current commit ``make`` runs the base ECO again with the later script. The figures after the ECO are the sign-off
command's (below).

Sign-off after the ECO
----------------------

``signoff run signoff/demod.toml -D variant=base --record`` on the finished database::

    OPEN  slack        recovery -0.8341 ns, u_reset_core.reset_stage2 to u_snap_3.macro_addr[3]/RESET_B; 7 endpoints
                       setup -0.21728 ns at slow, cfg_out_ready to u_config.u_port.cfg_out_data[1]; 40 of 13320
                       hold -0.39785 ns at slow, u_snap_3.macro_din[5] to u_snap_3.u_macro/A_DIN[5]; 22 of 13263
                       hold -0.09722 ns at fast, u_snap_1.read_data[2] to u_snap_1.read_data[30]/SCD; 23 of 13263
    OPEN  electrical   slew 19 pins over at slow; worst u_align_cp_main.u_macro/B_ADDR[2] 1.179 ns (at most 0.5952)
                       capacitance 21 pins over; worst u_align_cp_main.u_macro/B_DOUT[15] 182.4 fF (at most 64)
    OPEN  parasitics   1 of 67931 loaded nets have no or partial parasitics: sram_tie_net_123
    PASS  clocks       (the 300 ps clock edges are gone)

Lock, design, bench, coverage, mutants, placement, size, grid, antennas, macros, corners, exceptions, constraints,
SDC, routing and LVS passed. Structure, crossings, equivalence, gate-level simulation, clocks, power, RTL comparison
and static IR drop passed every item of their own and were reported as FAIL only because their rows in
``signoff/pending`` still described route-4 (``nothing fails under the pending row ... remove the row``); those
rows are removed. DRC, goals and the record check were still running when this record was written, so the verdict
of the run is not given here.

The clock report of the project on the final database reads a skew of 1.726 ns for ``clk_core`` at the slow corner
(insertion delay 1.944 to 3.670 ns), against 0.596 ns after the tree. The ECO's ``repair_clock_nets`` cleared the
slow clock edges by cutting long clock wires with buffers, which delayed the sinks behind them, and the misses
above sit on those registers (``u_snap_3`` and ``u_snap_1``). The ECO also repaired on the wires of the first
routing and then routed every net again, so its margins held only where the new wires matched the old. The next
step is to keep the clock tree out of the channels' long wires at the tree stage, and to run a second ECO round
on the new extraction.

The project's own checks on this database: ``check-scan`` passed (8 chains of 812 and 811 flops flushed in 1,068
cycles), ``check-xprop`` passed, and the floorplan check passed on its placement.

.. image:: route-5.png
   :width: 900
