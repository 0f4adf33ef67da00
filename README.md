# Quillota-DEMOD

Quillota-DEMOD is the four-branch, space-diversity, cross-polar-canceling QAM demodulator of one polarization of a licensed-band microwave modem. Two co-polar and two cross-polar branches of T/2 samples are aligned, equalized by fractionally spaced LMS equalizers and summed into one symbol, which is derotated by a decision-directed carrier loop, sliced for square QAM of 4 to 1024 points and sent to the LDPC decoder as a 24-bit soft symbol, one every 16 cycles. A Mueller and Muller timing loop drives the sampling-clock steering word, and configuration travels as framed packets on 16-bit streams. The block is one flat level, `demod`, in IHP SG13G2 at 133 MHz with eight kit SRAMs in an L-shaped outline.

![routed layout](runs/release-4-base.png)

## Status

The design is not signed off. Run release-6 (`runs/release-6.rst`) built both outlines with the flow of commit 00368a8: the base outline passes sign-off, and the reduced outline fails it on one item, the parasitics item, which is a fault of the sign-off command. The RTL is complete at full size and agrees with the reference model bit for bit and cycle for cycle on twelve testbench runs. The last release is still Release 1.1 (tag `v1.1`), which hands over the layouts of release-4, built with the flow before the clock tree and hold changes; see the Release 1.1 section.

- Base outline, release-6: `signoff run` ends in SIGNOFF PASS (29 items passed). Setup +0.070 ns, hold +0.052 ns at fast. The scan flush, four-state, floorplan and net join checks pass. The clock tree stage taps every SRAM clock pin from the register tree, and the ECO repairs hold with 0.05 ns of margin on register links and 0.15 ns at SRAM pins, so it placed 33 hold cells where release-4's placed 370.
- Reduced outline, release-6: `signoff run` ends in SIGNOFF FAIL on the parasitics item alone, because the sign-off extraction reads one SRAM tie net (`sram_tie_net_87`) as partial, which LVS and the project's net join check find whole (`signoff/pending`). Setup +0.058 ns, hold +0.031 ns at fast, and every other item passes, the frozen checks against the base among them. The resize stage buffered the drive-1 nand4 on the configuration port's path that had held it at -0.156 ns. The floorplan and net join checks pass, and so does the scan flush, run again on its own after it clashed with the base outline's flush in a shared folder inside `make signoff` (now one folder for each outline). `make compare-pins` passes (158 pins off the east edge in place, 25 east pins in order).
- `clk_core` skew by sign-off's clock check: 0.451 ns (base) and 0.301 ns (reduced), against 0.492 and 0.377 ns in release-4.

The table gives the figures of the last release, release-4, from the run records in `runs/`, each naming its commits; it was written at the commit tagged `v1.1`. The release-6 figures above come from `runs/release-6.rst`, whose layouts were built at commit 00368a8 (stages up to the ECO from the clean build of 648a2eb, whose inputs to them have the same content).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 cycles per symbol or fewer | 16.0 (`bench_cycles_per_symbol`) | release-4 |
| `clk_core` setup | 7.518 ns at slow, 1.08 V, 125 C, 5 % OCV, 0.2 ns uncertainty | +0.077 ns, after +0.01 ns placed, +0.289 ns after the clock tree, -0.059 ns after the ECO and +0.077 ns after the resize stage by its own extraction | release-4 |
| hold | 0.05 ns uncertainty, slow and fast | +0.098 ns at fast, +0.239 ns at slow | release-4 |
| clock skew | | `clk_core` 0.492 ns by sign-off's clock check, 0.489 ns by the project's clock report at slow; SRAM clock pins 0.45 to 1.05 ns ahead of the registers' mean at slow | release-4 |
| cells | about 31,000 as placed | 64,819 placed at `TAPS` = 4, 69,450 in the final layout | release-4 |
| utilization | 50 % over the L free area | 49.2 % in the final layout by sign-off's count; the reduced outline 54.1 % of its own free area as placed | release-4, reduced-1 |
| outline | L, twice as wide as tall | 2,600 x 1,300 um bounding box, `die_area_um2` 3,380,000; reduced 2,497.28 x 1,300 um, 3,246,464 | release-4 |
| pins | 183 on their planned edges; none off the east edge moved in the reduced outline | 183, floorplan check passes; the pin comparison passes (158 pins off the east edge in place, 25 east pins in order) | release-3 |
| routing | Metal1 to Metal5, no violation | no overflow, no router violation; routing, antenna, DRC and LVS checks pass | release-4 |
| electrical | Liberty and SRAM slew, capacitance and fanout limits | every limit met | release-4 |
| static IR drop | 2.5 % per rail | 0.148 % (1.77 mV) | release-4 |
| power | | 85.5 mW at the sign-off workload, 36.1 mW of it in the clock network | release-4 |
| coverage | 90 % of lines and branches | 98.2 % of lines and 96.1 % of branches | release-4 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | release-4 |
| scan | eight chains, lockup latch at the clock change | 8 chains of 824 and 823 flops flushed in 1,080 cycles on the final netlist | release-4 |
| reduced outline | the same limits | setup +0.051 ns (-0.145 ns after the ECO), hold +0.099 ns at fast, every electrical limit met, no overflow at the base reserves, DRC, LVS and the frozen checks pass | release-4 |
| reset | no control output unknown after reset | `make check-xprop` passes (Icarus, 500 cycles) | release-4 |
| CI | about 20 minutes | 981 s for `.ci/run` on this machine with nothing else running, at `NUM_CORES=8` (its default) and an empty HOME, from a fresh clone of commit 8410208; 1,048 s for commit c2adf36 beside a 7-thread flow run (release-4); 1,192 s in the CI service for commit a90e606 | |

The open items, with their causes, are in `signoff/pending`, in the run records and in the known gaps of the verification document. The parasitics item is a fault of the sign-off command's extraction, and the project's net join check (`make check-joins`) stands in for it.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. It hands over both layouts of run release-4 (`runs/release-4.rst`) from one netlist, with the views that `make views` writes for each (GDS, LEF abstract, Liberty models for `func` and `shift` at slow and fast, netlists with and without supply pins, SPEF per extraction corner, self-contained SDC per mode and the pin table), all read back, and the integration notes in `doc/integration.rst`. It is not signed off, because the base layout's verdict is SIGNOFF FAIL:

| layout | sign-off verdict | open item |
|---|---|---|
| base | SIGNOFF FAIL | parasitics: the sign-off extraction reads `sram_tie_net_123` in two pieces (a fault of the command's extraction; the net join check stands in) |
| reduced | SIGNOFF PASS | none |

Both layouts were built by `make` stage by stage, and the content stamps carried every stage before the resize stage over from release-3 (base: release-2). A `make signoff` from a clean checkout was not run for the release; it was run afterwards at commit ac9ce9e, whose flow inputs have the release's content (run release-5, `runs/release-5.rst`), and rebuilt both layouts file for file, with the same verdicts.

Release 1.0 (tag `v1.0`) handed over the layouts of release-3, in which the reduced outline missed setup by 0.290 ns.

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
| `make cts`, `make route`, `make eco`, `make resize`, `make gds` | later flow stages (scan stitching comes with placement; `eco` repairs timing and slew on the routed database; `resize` removes short repeaters, upsizes drive-1 gates and buffers drive-1-only gates on long nets on the paths that still fail, routes their nets again, and keeps a round only when setup improves) |
| `VARIANT=reduced` | builds the reduced outline from the base outline's netlist and scan chains, in `build/flow/results/ihp-sg13g2/demod/reduced` |
| `make compare-pins` | compares the pin tables of both final layouts; every pin off the east edge must keep its place |
| `make power-sources` | regenerates the supply feed points of the static drop analysis in `signoff/power_VARIANT.toml` |
| `make signoff` | rebuilds a level to GDS, runs `signoff run signoff/demod.toml -D variant=VARIANT` in full, then the scan, reset, floorplan and net join checks and the clock report on the final database; without `VARIANT` it does so for both outlines, the reduced one beside the base one once the base is placed, and compares their pins |
| `make release` | on each final database, `signoff run --record` on the checks that give the recorded figures (`runs/signoff.csv`), then `signoff run --release` in full; the sign-off command refuses `--record` and `--release` in one run |
| `make views` | hand-off views in `build/views/VARIANT` (GDS, LEF abstract, Liberty models per mode and corner, netlists with and without supplies, SPEF per corner, self-contained SDC per mode, pin table), read back by OpenROAD and KLayout; without `VARIANT` both outlines |
| `make hold-census` | the hold repairs' delay cells of a layout's final database (or `HOLD_ODB`) by what starts and ends their paths, with the hold slack of their loads without them (`scripts/hold_census.tcl`) |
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
