# Quillota-DEMOD

Quillota-DEMOD is the four-branch, space-diversity, cross-polar-canceling QAM demodulator of one polarization of a licensed-band microwave modem. Two co-polar and two cross-polar branches of T/2 samples are aligned, equalized by fractionally spaced LMS equalizers and summed into one symbol, which is derotated by a decision-directed carrier loop, sliced for square QAM of 4 to 1024 points and sent to the LDPC decoder as a 24-bit soft symbol, one every 16 cycles. A Mueller and Muller timing loop drives the sampling-clock steering word, and configuration travels as framed packets on 16-bit streams. The block is one flat level, `demod`, in IHP SG13G2 at 133 MHz with eight kit SRAMs in an L-shaped outline.

![routed layout](runs/eco-4.png)

## Status

The design is not signed off. The RTL is complete at full size and agrees with the reference model bit for bit and cycle for cycle on twelve testbench runs. After the base outline's eco-3 sign-off, the snapshot SRAM wrapper was changed so that its address flops load only for an access and its data and mask flops only for a write, because synthesis had merged the four wrappers' flops into one set that drove the SRAMs of both stacks; the function is unchanged and the bench passes. The ECO stage no longer repairs on compounded extraction factors, and its closing table now equals sign-off (correlation-1, eco-4).

- The best base layout is eco-3 (the ECO of 6ac18f3 on route-5's routing, signed off at 7fe2f4e): DRC, LVS, routing, antennas, crossings, clocks, equivalence, gate-level simulation, power and static IR drop pass. Open: setup -0.026 ns on one configuration input path, hold -0.037 ns at fast on 3 snapshot SRAM data pins, and 2 snapshot flop outputs over 300 fF (up to 328 fF); the last two come from the shared flops above.
- The current flow (b500809 and later) also holds the flops at the SRAM pins in front of their pins, clocks the SRAMs about 1.0 ns early and keeps a 0.3 ns setup margin in the clock tree stage. Its base layout (eco-4) is worse than eco-3: setup -1.648 ns on 96 endpoints, hold -0.029 ns at fast, 12 slews and 19 loads over their limits, and two SRAM tie nets without parasitics. The held flops moved the detour round each macro from the SRAM pin's side to the logic's side, where the resizer's estimates do not see it either. `make` at this commit rebuilds eco-4, not eco-3.
- The reduced outline's best layout is reduced-2 (setup -0.289 ns on 132 endpoints, sequencer registers first; hold -0.033 ns at fast; two slews and one load under 2 % over). At b500809 (reduced-3) its global routing did not remove overflow beside the south stack; holding only the write-side flops cut the overflow from 4,614 to 77 and the setup after the tree from -0.50 to +0.29 ns, but still did not route.

`make signoff` without `VARIANT` signs off both outlines in turn and compares their pins; it has not yet run to the end at one commit. The figures below come from the run records in `runs/`, each naming its commits, and the table was written at the commit that adds this sentence.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 cycles per symbol or fewer | 16.0 (`bench_cycles_per_symbol`) | bench, `workload` case |
| `clk_core` setup | 7.518 ns at slow, 1.08 V, 125 C, 5 % OCV, 0.2 ns uncertainty | -0.026 ns after routing and the ECO (1 endpoint); the current flow -1.648 ns (96 endpoints), after 0.00 ns placed and +0.29 ns after the clock tree | eco-3, place-9, eco-4 |
| hold | 0.05 ns uncertainty, slow and fast | -0.037 ns at fast (3 endpoints); the current flow -0.029 ns at fast (7 endpoints) | eco-3, eco-4 |
| clock skew | | `clk_core` 0.565 ns at slow after the ECO (project clock report over registers), 0.576 ns after the tree at b500809; SRAM clock pins 0.13 to 0.43 ns ahead of their clock's mean at slow in eco-3, and 0.6 to 1.08 ns after the tree in eco-4 (1.0 ns planned) | eco-3, eco-4, skew-1 |
| cells | about 31,000 as placed | 64,797 placed at `TAPS` = 4 (b500809); 68,523 in eco-3's final layout | place-9, eco-3 |
| utilization | 50 % over the L free area | 50.21 % at H = 1,300 um (b500809); the reduced outline 54.10 % of its own free area, as placed in reduced-1 | place-9, reduced-1 |
| outline | L, twice as wide as tall | 2,600 x 1,300 um bounding box, `die_area_um2` 3,380,000; reduced 2,497.28 x 1,300 um, 3,246,464; both goals pass | eco-3, reduced-2 |
| pins | 183 on their planned edges; none off the east edge moved in the reduced outline | 183, floorplan check passes; 158 pins in place and 25 east pins in order between the two final layouts (`make compare-pins`); sign-off's frozen pin order passes | eco-2, reduced-2 |
| routing | Metal1 to Metal5, no violation | no overflow, no router violation; routing, antenna, DRC and LVS checks pass | eco-3 |
| electrical | Liberty and SRAM slew, capacitance and fanout limits | every SRAM pin within its limits; 2 register outputs over 300 fF (up to 328 fF); the current flow 12 slews (up to 4.98 ns) and 19 loads (up to 427 fF) over | eco-3, eco-4 |
| static IR drop | 2.5 % per rail | 0.21 % (VSS), 0.17 % (VDD) | eco-2 |
| power | | 86.9 mW (sign-off workload) | eco-3 |
| coverage | 90 % of lines and branches | 98.2 % of lines and 96.1 % of branches | eco-2 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | eco-2 sign-off |
| scan | eight chains, lockup latch at the clock change | 8 chains of 812 and 811 flops flushed in 1,068 cycles on the final netlist | eco-3 |
| reduced outline | the same limits | setup -0.289 ns (132 endpoints), hold -0.033 ns at fast (5 endpoints), 3 pins over electrical limits by under 2 %; DRC, LVS and the frozen checks pass; 87.3 mW, IR 0.16 % | reduced-2 |
| reset | no control output unknown after reset | `make check-xprop` passes (Icarus, 500 cycles) | |
| CI | about 20 minutes | 1,192 s in the CI service at `NUM_CORES=8` (`.ci/run`'s default) for commit a90e606, whose test code is that of 532bfa0; 1,626 s at `NUM_CORES=3` on this machine beside two flow runs (532bfa0); not timed on an idle machine here | |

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
| `make signoff` | rebuilds a level to GDS, runs `signoff run signoff/demod.toml -D variant=VARIANT` in full, then the scan, reset, floorplan and net join checks and the clock report on the final database; without `VARIANT` it does so for both outlines, the reduced one beside the base one once the base is placed, and compares their pins |
| `make release` | on each final database, `signoff run --record` on the checks that give the recorded figures (`runs/signoff.csv`), then `signoff run --release` in full; the sign-off command refuses `--record` and `--release` in one run |
| `make views` | hand-off views in `build/views/VARIANT` (GDS, LEF abstract, Liberty models per mode and corner, netlists with and without supplies, SPEF per corner, self-contained SDC per mode, pin table), read back by OpenROAD and KLayout; without `VARIANT` both outlines |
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
