# Quillota-DEMOD

Quillota-DEMOD is the four-branch, space-diversity, cross-polar-canceling QAM demodulator of one polarization of a licensed-band microwave modem. Two co-polar and two cross-polar branches of T/2 samples are aligned, equalized by fractionally spaced LMS equalizers and summed into one symbol, which is derotated by a decision-directed carrier loop, sliced for square QAM of 4 to 1024 points and sent to the LDPC decoder as a 24-bit soft symbol, one every 16 cycles. A Mueller and Muller timing loop drives the sampling-clock steering word, and configuration travels as framed packets on 16-bit streams. The block is one flat level, `demod`, in IHP SG13G2 at 133 MHz with eight kit SRAMs in an L-shaped outline.

![routed layout](runs/eco-2.png)

## Status

The design is not signed off. The RTL is frozen and complete at full size, and it agrees with the reference model bit for bit and cycle for cycle on twelve testbench runs. The base outline has been placed, clock-tree synthesized and routed (route-5), then repaired by a timing ECO on the routed database that buffers SRAM pins and clock sinks far from their drivers and routes every net again, and streamed (eco-2). `make signoff` has run on it as a target: the sign-off command in full, then the project's scan, four-state and floorplan checks and the clock report. DRC, LVS, routing, antennas, crossings, clocks, equivalence, gate-level simulation, power and static IR drop pass, as do hold, recovery and removal at every corner in both modes and every SRAM pin's slew and capacitance. Two items stay open in `signoff/pending`: setup misses by 0.625 ns on 10 endpoints of one tap updater, behind a chain of 40 buffers that the ECO's own setup repair strung, and three register outputs exceed their capacitance limit by up to 25 fF. That run ended in SIGNOFF FAIL only because a pending row for an SRAM tie net, which now extracts whole, was still listed; the row is removed. The reduced outline, built from the base netlist and scan chains as a flow variant on reduced-1's placement and routing, has been through the same ECO and `make signoff` (reduced-2): DRC, LVS, the frozen netlist and pin order against the base layout and the die area goal pass, and of the other checks only two fail. Setup misses by 0.289 ns on 132 endpoints, sequencer registers first, hold by 0.033 ns on 5 SRAM data pins, and two slews and one load exceed their limits by under 2 %; that run failed on them because the reduced outline had no pending rows yet, and they now stand in `signoff/pending`. At the current commit the ECO stage also removes any rebuffer chain that its own setup repair strings and repairs again without buffering; that has been run only up to the repair on a scratch copy, so `make` now runs the ECO again and the figures below are those of the ECO of commit 2f182b7. The figures below come from the run records in `runs/`, each naming its commits, and the table was written at the commit that adds this sentence.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 cycles per symbol or fewer | 16.0 (`bench_cycles_per_symbol`) | bench, `workload` case |
| `clk_core` setup | 7.518 ns at slow, 1.08 V, 125 C, 5 % OCV, 0.2 ns uncertainty | -0.625 ns after routing and the ECO (10 endpoints, TNS -4.0 ns), recovery +0.173 ns; +0.008 ns after the clock tree; placed WNS -0.029 ns | eco-2, place-8 |
| hold | 0.05 ns uncertainty, slow and fast | +0.017 ns at fast, +0.087 ns at slow, both modes, after the ECO; +0.05 ns after the clock tree | eco-2, place-8 |
| clock skew | | `clk_core` 0.596 ns at slow after the tree, 0.535 ns after the ECO (project clock report over registers); SRAM clock pins 0.18 to 0.44 ns ahead of their clock's mean at slow (0.5 ns planned) | place-8, eco-2 |
| cells | about 31,000 as placed | 64,477 placed at `TAPS` = 4, 68,523 in the final layout (41,030 in the sizing synthesis) | place-8, eco-2, synth-1 |
| utilization | 50 % over the L free area | 50.14 % at H = 1,300 um; the reduced outline 54.10 % of its own free area, as placed | place-8, reduced-1 |
| outline | L, twice as wide as tall | 2,600 x 1,300 um bounding box, `die_area_um2` 3,380,000; reduced 2,497.28 x 1,300 um, 3,246,464; both goals pass | eco-2, reduced-2 |
| pins | 183 on their planned edges; none off the east edge moved in the reduced outline | 183, floorplan check passes; 158 pins in place and 25 east pins in order between the two final layouts (`make compare-pins`); sign-off's frozen pin order passes | eco-2, reduced-2 |
| routing | Metal1 to Metal5, no violation | no overflow, no router violation; routing, antenna, DRC and LVS checks pass | eco-2 |
| electrical | Liberty and SRAM slew, capacitance and fanout limits | every SRAM pin within its limits; 3 register outputs over 300 fF (up to 325.1 fF) | eco-2 |
| static IR drop | 2.5 % per rail | 0.21 % (VSS), 0.17 % (VDD) | eco-2 |
| power | | 86.9 mW (sign-off workload) | eco-2 |
| coverage | 90 % of lines and branches | 98.2 % of lines and 96.1 % of branches | eco-2 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | eco-2 sign-off |
| scan | eight chains, lockup latch at the clock change | 8 chains of 812 and 811 flops flushed in 1,068 cycles on the final netlist | eco-2 |
| reduced outline | the same limits | setup -0.289 ns (132 endpoints), hold -0.033 ns at fast (5 endpoints), 3 pins over electrical limits by under 2 %; DRC, LVS and the frozen checks pass; 87.3 mW, IR 0.16 % | reduced-2 |
| reset | no control output unknown after reset | `make check-xprop` passes (Icarus, 500 cycles) | |

The open items, with their causes, are in `signoff/pending`, in the run records and in the known gaps of the verification document.

## Tools

The project needs the machine's sign-off command `signoff`, which is its only sign-off: a design is signed off only when `signoff run signoff/demod.toml` ends in SIGNOFF PASS. Besides it: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog (for the four-state check), KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs what is missing from Debian's packages.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: checks the generated cases against the model, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through placement with the floorplan check and `signoff run --early` |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | the twelve testbench runs under `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changes |
| `make slack` | worst setup slack by register group of the placed design |
| `make cts`, `make route`, `make eco`, `make gds` | later flow stages (scan stitching comes with placement; `eco` repairs timing and slew on the routed database) |
| `VARIANT=reduced` | builds the reduced outline from the base outline's netlist and scan chains, in `build/flow/results/ihp-sg13g2/demod/reduced` |
| `make compare-pins` | compares the pin tables of both final layouts; every pin off the east edge must keep its place |
| `make power-sources` | regenerates the supply feed points of the static drop analysis in `signoff/power_VARIANT.toml` |
| `make signoff` | rebuilds the level to GDS, runs `signoff run signoff/demod.toml -D variant=VARIANT` in full, then the scan, reset, floorplan and net join checks and the clock report on the final database |
| `make views` | hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, pin table) in `build/views/VARIANT` |
| `make check-xprop`, `make check-scan`, `make check-joins` | the four-state reset check, the scan flush and the geometric join check of every routed net, with `test-` targets that run them on spoiled inputs |

`build/` holds every result and is made anew by `make`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `TAPS` is set in `demod_pkg.sv` |
| `model/` | bit-exact, cycle-exact reference model and the case generator |
| `tb/`, `tests/cases/` | self-checking testbench and the twelve generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl hooks: outline, macros, pins, scan, power grid, checks |
| `scripts/` | project checks and tools (floorplan check, sizing, slack by group, the NCO table generator) |
| `signoff/` | sign-off configuration, the locked limits and the open sign-off items (`pending`) |
| `doc/` | specification, interface, floorplan, verification, integration notes, design review |
| `runs/` | run table and records with layout pictures |
