# Quillota-DEMOD

Quillota-DEMOD is the four-branch, space-diversity, cross-polar-canceling QAM demodulator of one polarization of a licensed-band microwave modem. Two co-polar and two cross-polar branches of T/2 samples are aligned, equalized by fractionally spaced LMS equalizers and summed into one symbol, which is derotated by a decision-directed carrier loop, sliced for square QAM of 4 to 1024 points and sent to the LDPC decoder as a 24-bit soft symbol, one every 16 cycles. A Mueller and Muller timing loop drives the sampling-clock steering word, and configuration travels as framed packets on 16-bit streams. The block is one flat level, `demod`, in IHP SG13G2 at 133 MHz with eight kit SRAMs in an L-shaped outline.

![placed layout](runs/place-5.png)

## Status

The design is not signed off. The RTL, the reference model and the testbench are complete at full size and agree bit for bit and cycle for cycle on twelve runs. The layout has been placed on the L floorplan with scan flops, and the flow's clock tree, global routing and detailed routing run as scripted stages; placed timing still misses by 0.42 ns, detailed routing does not converge yet, and no database has been routed, streamed and taken through the full `signoff` run. The figures come from the runs recorded in `runs/`, each of which names its commit; the table was written at the commit that adds this sentence, with place-5 (commit given in its record) as the latest placement.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 cycles per symbol or fewer | 16.0 (`bench_cycles_per_symbol`) | bench, `workload` case |
| `clk_core` setup | 7.518 ns at slow, 1.08 V, 125 C, 5 % OCV, 0.2 ns uncertainty | placed WNS -0.418 ns, TNS -30.8 ns, before timing repair | place-5 |
| hold | 0.05 ns uncertainty, slow and fast | +0.05 ns at fast after the clock tree (earlier RTL) | route-1 |
| cells | about 31,000 as placed | 64,363 placed at `TAPS` = 4 (41,030 in the sizing synthesis) | place-5, synth-1 |
| utilization | 50 % over the L free area | 53.12 % (57.12 % in the reduced outline) | place-5 |
| outline | L, twice as wide as tall | 2,540 x 1,270 um bounding box | place-5 |
| pins | 183 on their planned edges | 183, floorplan check passes | place-5 |
| routing | Metal1 to Metal5, no overflow, no violation | global route without overflow; detailed routing 20,254 violations after its first pass | route-2 |
| static IR drop | 2.5 % per rail | not measured | |
| coverage | 90 % of lines and branches | 97.8 % lines, 95.7 % branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | `signoff --only mutants` |
| scan | eight chains, lockup latch at the clock change | 8 chains of 739 and 740 flops flushed by `make check-scan` | route-1 database |
| reset | no control output unknown after reset | `make check-xprop` passes (Icarus, 500 cycles) | |

The open items, with their causes, are in the run records and in the known gaps of the verification document.

## Tools

The project needs the machine's sign-off command `signoff`, which is its only sign-off: a design is signed off only when `signoff run signoff/demod.toml` ends in SIGNOFF PASS. Besides it: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs what is missing from Debian's packages.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: checks the generated cases against the model, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through placement with the floorplan check and `signoff run --early` |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | the twelve testbench runs under `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changes |
| `make slack` | worst setup slack by register group of the placed design |
| `make cts`, `make route`, `make gds` | later flow stages (scan stitching comes with placement) |
| `make eco` | timing ECO on the routed database, with its own final report and GDS |
| `make signoff` | rebuilds the level to the ECO's GDS, runs `signoff run signoff/demod.toml` in full, then the scan, reset and floorplan checks and the clock report on the final database |
| `make views` | hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, pin table) in `build/views` |
| `make check-xprop`, `make check-scan` | the four-state reset check and the scan flush, with `test-` targets that run them on spoiled inputs |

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, verification, integration notes, design review |
| `runs/` | run table and records with layout pictures |
