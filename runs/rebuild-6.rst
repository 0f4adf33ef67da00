rebuild-6: the clock tree trials and the ECO's hold margin by class, both outlines from synthesis
================================================================================================

Commit 3ce0d8c, on a side branch that is not part of this history (1c52ca2 with ``runs/rebuild-6.patch`` applied),
puts into the flow what hold-1 and skew-2 proposed:

- clock tree stage (``flow/cts.tcl``, runs/skew-2-t5.patch): SRAM clock pins are tapped from the register tree only,
  with the branch's delay in the tap choice (T2); registers on upper tree nets go behind buffers of their own (T3);
  the west strip's leaf buffers are re-driven after the tree from a tap chosen by the delay model (T5);
- ECO (``flow/eco.tcl``): hold is repaired with a margin of 0.05 ns on register and port endpoints, and 0.15 ns on
  SRAM pins by a hold uncertainty of 0.15 ns on the 24 SRAM clock pins during the repair (in place of the clock's
  0.05 ns), where every endpoint had 0.15 ns before. The pin uncertainty and its removal were tried first in
  ``sta`` on a register and a 64x64 SRAM: the A_DIN hold slack moved by 0.10 ns with it and back without it.

A fresh clone of 3ce0d8c with an empty build folder ran ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` from
14:17 UTC on 2026-12-22, the two outlines side by side at 7 threads each. At 16:45 both were in the ECO's detailed
routing; the record was first written then and completed as the base outline reached sign-off.

What was read
-------------

The stage logs of the run (``4_1_cts.log``, ``6_eco.log``), against release-3's ECO record for the ECO figures and
skew-2's for the clock tree stage; release-4 and release-5 kept release-3's ECO databases.

.. list-table::
   :header-rows: 1

   * - figure
     - base, flow (release-3/4)
     - base, rebuild-6
     - reduced, flow
     - reduced, rebuild-6
   * - register groups behind buffers of their own (T3)
     - none
     - 24
     - none
     - 12
   * - west strip: leaf buffers behind strip buffers (T5)
     - none
     - 11 behind 2, tap at 1.392 ns for a target of 2.038 ns
     - none
     - 11 behind 2, tap at 1.188 ns for 1.944 ns
   * - SRAM clock pins tapped on another SRAM's branch
     - 5
     - 0 (every tap is a tree net, a delay net or ``clk_xpol``)
     - 5
     - 0
   * - setup after the clock tree stage, placement estimates (ns)
     - +0.289
     - +0.290
     - -0.940
     - -0.935
   * - hold buffers of the clock tree stage
     - 95
     - 94
     - 158
     - 160
   * - hold buffers of the ECO
     - 370
     - 33
     - 326
     - 13
   * - ECO on its global routes: setup WNS after ``repair_design`` (ns)
     - -0.391
     - -0.513
     - -0.340
     - -0.351
   * - ECO on its global routes: hold WNS (ns), slew / load / fanout misses
     - not in the record
     - +0.045, 0 / 0 / 0
     - not in the record
     - +0.036, 0 / 0 / 0

The ECO's log lines (base, then reduced)::

    ECO: hold uncertainty of 0.15 ns on 24 SRAM clock pins during the hold repair
    [INFO RSZ-0032] Inserted 33 hold buffers.
    ECO: at global routing, setup WNS and TNS, hold WNS and TNS, slew, capacitance and fanout violations: -0.513110443023379 -36.84402827275335 0.0445826708883601 0.0 0 1 0
    ECO: after repair on global routes: -0.513110443023379 -30.96653244938352 0.0445826708883601 0.0 0 0 0

    ECO: hold uncertainty of 0.15 ns on 24 SRAM clock pins during the hold repair
    [INFO RSZ-0032] Inserted 13 hold buffers.
    ECO: at global routing, setup WNS and TNS, hold WNS and TNS, slew, capacitance and fanout violations: -0.35147795784951086 -14.008284310307317 0.0357102125647657 0.0 0 2 0
    ECO: after repair on global routes: -0.35147795784951086 -14.008284310307317 0.0357102125647657 0.0 0 0 0

The base outline's ECO ended at 17:19 with its closing table from a fresh extraction of the routed database::

    ECO results
                                       before        after
    setup WNS slow (ns)                -0.764       -0.194
    setup TNS slow (ns)               -45.484       -2.508
    hold WNS fast (ns)                  0.012        0.051
    hold TNS fast (ns)                  0.000        0.000
    max slew violations                    66            0
    max capacitance violations             74            0
    max fanout violations                   7            5

against release-3's base closing table of setup -0.059 ns, hold +0.098 ns and no slew, load or fanout miss.
``report_check_types -max_fanout -violators`` on the base ``6_1_eco.odb`` (OpenROAD, slow Liberty, one thread)
names five data nets, none of them a clock net::

    place17127/X                              8     13     -5 (VIOLATED)
    u_frontend.u_sequencer.start_delay[0]$_DFF_PN0_/Q      8     10     -2 (VIOLATED)
    place16965/X                              8      9        (VIOLATED)
    place16966/X                              8      9        (VIOLATED)
    u_backend.order_symbol[2]$_DFFE_PN0P_/Q      8      9        (VIOLATED)

The base outline's resize stage (two rounds, 17:19 to about 17:35) then took setup to +0.070 ns; its second round
found setup met and kept the database::

    ECO resize results
                             before      after
    setup WNS slow (ns)      -0.194      0.070
    setup TNS slow (ns)      -2.508      0.000
    hold WNS fast (ns)        0.051      0.051

    ECO resize: 0 repeaters removed, 84 cells upsized, 1 buffers added, 212 nets routed again
    ECO resize: setup is met, the database is kept as it is

(release-4's stage: -0.059 to +0.077 ns). The stage does not repair fanout.

The ECO's line after its repair on global routes counted no fanout miss, so these five were not seen by it; why
the counts differ was not read.

The base outline's finishing stage and sign-off followed (``signoff run signoff/demod.toml -D variant=base --out
build/signoff_base --record``, inside ``make signoff``; 17:41 to 18:31). Its summary::

    PASS  parasitics   3 of 3 items passed, 371 s
            note: nothing fails under the pending row demod-base:parasitics in signoff 1.6d: remove the row if its fault is mended
    PASS  electrical   19 of 19 items passed, 373 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        36 of 36 items passed, 378 s
    PASS  lvs          11 of 11 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 3449 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_symbol=16 synth_cells=1.2172e+05 die_area_um2=3.38e+06 core_area_um2=3.3116e+06 cell_area_um2=1.038e+06 wire_length_um=3.799e+06 power_mw=86.044 period_ns=7.518 setup_slack_ns=0.069854 hold_slack_ns=0.052342 timed_endpoints=33738 exceptions=11 excepted_endpoints=230 max_delays_ns=7.5
    SIGNOFF PASS demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other item of the run passed as well (lock, design, bench, placement, structure, size, grid, antenna,
coverage, macros, crossings, equiv, mutants, corners, gatesim, exceptions, clocks, constrained, sdc, power, routing,
rtl, ir, goals). So the base layout of rebuild-6 is the first base layout at SIGNOFF PASS: its routing does not
draw the tie net wire that the sign-off extraction split in release-1 to release-5, and the parasitics item passes
with the pending row still in place. The five fanout misses that OpenROAD reported did not fail sign-off's
electrical item; its note says that antenna diodes count as capacitance and not as fanout, which would explain
them if their loads are diodes, but their loads were not read.

.. list-table::
   :header-rows: 1

   * - base, at sign-off
     - release-4 / release-5
     - rebuild-6
   * - verdict
     - SIGNOFF FAIL (parasitics only)
     - SIGNOFF PASS
   * - setup WNS at slow (ns)
     - +0.0768
     - +0.0699
   * - hold WNS at fast (ns)
     - +0.0978
     - +0.0523
   * - cell area (um2)
     - 1,042,906
     - 1,038,000 (as the figure line rounds it)
   * - wire length (m)
     - 3.797
     - 3.799
   * - power (mW)
     - 85.50
     - 86.04

The project's checks on the base layout, in the same ``make signoff``::

    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823 (planned 824 823 823 823 823 823 823 823 )
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 68811 of 68811 nets in one piece

The reduced outline's ECO closing table, at about 18:45::

    ECO results
                                       before        after
    setup WNS slow (ns)                -1.168       -0.177
    setup TNS slow (ns)               -33.128       -0.244
    hold WNS fast (ns)                  0.032        0.023
    hold TNS fast (ns)                  0.000        0.000
    max slew violations                    33            0
    max capacitance violations             65            0
    max fanout violations                  12            9

against release-3's reduced closing table of setup -0.145 ns and hold +0.099 ns. Hold at +0.023 ns is met but is
0.076 ns below the flow's; its resize stage and sign-off had not run when this record was written.

Reading
-------

- The ECO's hold repair placed 33 and 13 delay cells where the flow's placed 370 and 326: the register links
  that the 0.15 ns margin had given a cell no longer take one, and the SRAM pins still repair to 0.15 ns. Hold on
  the ECO's global routes reads +0.045 and +0.036 ns, inside the specification's 0.05 ns uncertainty; whether it
  holds at sign-off's extraction is not known until the run ends.
- The base ECO's closing hold of +0.051 ns at fast is 0.047 ns below the flow's, as the lower margin on register
  links lets it be; it is met. Its setup of -0.194 ns is 0.135 ns below the flow's -0.059 ns.
- Setup on the ECO's global routes is 0.12 ns worse in the base outline and 0.01 ns worse in the reduced one than
  in the flow's ECO. The paths behind it were not read. In the flow, sign-off read the ECO's result 0.33 ns
  (base) and 0.20 ns (reduced) better than these global-route figures, and the resize stage then gained 0.14 and
  0.20 ns; the same gains would not bring the base outline to zero.
- Both outlines' taps now come from the register tree itself; the clock report of the final databases, which
  gives the skew, was not run.

Not done
--------

- The reduced outline's ECO routing, both outlines' sign-off and the project's checks had not ended when this
  record was written: no sign-off figure of the reduced outline, and no clock report (skew) of either, stands here.
  The pin comparison needs the reduced layout and has not run. 
- The change is not on the main line: both outlines at SIGNOFF PASS from one commit, with the pin comparison, are
  still to be shown before the flow takes it. The flow on the main line stays that of release-4 and release-5.
- skew-2's tap model was fitted on placement estimates; it was not fitted again on global routes.
- The ``clk_xpol`` SRAM write ports still take the tree's root (target -0.165 ns base, +0.108 ns reduced).
