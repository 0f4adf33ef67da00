# Quillota-DEMOD

Quillota-DEMOD is the four-branch, space-diversity, cross-polar-canceling QAM demodulator of one polarization of a licensed-band microwave modem. Two co-polar and two cross-polar branches of T/2 samples are aligned, equalized by fractionally spaced LMS equalizers and summed into one symbol, which is derotated by a decision-directed carrier loop, sliced for square QAM of 4 to 1024 points and sent to the LDPC decoder as a 24-bit soft symbol, one every 16 cycles. A Mueller and Muller timing loop drives the sampling-clock steering word, and configuration travels as framed packets on 16-bit streams. The block is one flat level, `demod`, in IHP SG13G2 at 133 MHz with eight kit SRAMs in an L-shaped outline.

![routed base layout](runs/release-16-base.png)

## Status

The RTL carries the fade mend of commits 7f96150 and 6122c7e, which closes three ways in which release 1.4 lost data beside a branch at delay 256 with one sample of arrival jitter. Both starvation rules now need 23 cycles of silence, a full branch gathers no silence, the backlog discard acts after a starvation or for a branch in FILL that stays full through a whole frame, and the holding queues in front of the buffers are five samples deep on the co-polar side and six on the cross-polar side (specification, Alignment buffers and Frame sequencer). The RTL agrees with the reference model bit for bit and cycle for cycle on twelve testbench runs, and the `taps` and `fade` runs also pass at `TAPS` 8 and 12 (`make check-taps`). One finding of the mend's design review stays open: the offsets of two joins made under arrival jitter can add up beyond the holding queue of a branch at delay 256, which then drops a sample when another branch fades (design review, Review of the fade mend).

Run release-16 (`runs/release-16.rst`), `make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record` from an empty build folder in a fresh clone of commit 6122c7e, whose RTL and flow settings are the current ones, built the base outline of this RTL to GDS. Its base outline gives SIGNOFF PASS (28 checks passed), with setup +0.078 ns at slow and hold +0.038 ns at fast, and the scan flush, four-state and net join checks pass; the floorplan check reports the utilization miss below as open. The reduced outline failed in the ECO stage, whose global routing after the repair buffers ended with an overflow of 12 tracks, four of them beside the notch's inner corner where the holding queue of co-polar main lies, so the reduced outline of this RTL has no layout and the pin comparison has not run. The last layouts that finished in both outlines are those of run release-15 (release 1.4), of commit f413e78, whose RTL predates the fade mend; they passed sign-off on both outlines (`runs/release-15.rst`). The function figures below (throughput, coverage, mutants) come from `.ci/run` at commit 4682c82, and the layout figures come from release-15, of the RTL before the mend, where the run column names release-15.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 cycles per symbol or fewer | 16.0 (`bench_cycles_per_symbol`) | `.ci/run` at 4682c82 |
| `clk_core` setup | 7.518 ns at slow, 1.08 V, 125 C, 5 % OCV, 0.2 ns uncertainty | base +0.078 ns; before the mend +0.018 ns (base), +0.027 ns (reduced) | release-16; release-15 |
| hold | 0.05 ns uncertainty, slow and fast | base +0.038 ns at fast, +0.119 ns at slow; before the mend +0.019 ns at fast | release-16; release-15 |
| clock skew | | `clk_core` 0.370 ns in the base outline by sign-off's clock check | release-16 |
| cells | about 31,000 as placed | 62,891 at `TAPS` = 4 by sign-off's count (buffers and ties aside; 62,000 planned), 74,821 in the final base layout | release-16 |
| utilization | 50 % over the L free area | 54.84 % of the placed cells by the floorplan check, outside its window of 4 points and open in `signoff/pending`; 51.8 % in the final base layout by sign-off's count. Before the mend 53.01 % by the floorplan check and 50.7 % by sign-off's count | `.ci/run` at 4682c82; release-16; release-15 |
| outline | L, twice as wide as tall | 2,600 x 1,300 um bounding box, `die_area_um2` 3,380,000; reduced 2,497.28 x 1,300 um, 3,246,464 | release-15 |
| pins | 183 on their planned edges; none off the east edge moved in the reduced outline | 183 on their planned edges in the base outline by the floorplan check; the pin comparison passed for release-15 (158 pins off the east edge in place, 25 east pins in order) and has not run for the current RTL | release-16; release-15 |
| routing | Metal1 to Metal5, no violation | base: no overflow, no router violation, and the routing, antenna, DRC and LVS checks pass; reduced: the ECO stage's global routing ends with an overflow of 12 and the layout does not finish | release-16 |
| electrical | Liberty and SRAM slew, capacitance and fanout limits | every limit met in the base outline | release-16 |
| static IR drop | 2.5 % per rail | 0.215 % (2.59 mV) in the base outline | release-16 |
| power | | 93.0 mW at the sign-off workload in the base outline, 39.9 mW of it in the clock network | release-16 |
| coverage | 90 % of lines and branches | 98.2 % of lines and 96.1 % of branches | `.ci/run` at 4682c82 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `.ci/run` at 4682c82 |
| scan | eight chains, lockup latch at the clock change | 8 chains of 885 and 884 flops flushed in 1,141 cycles on the final base netlist | release-16 |
| reduced outline | the same limits | no layout of the current RTL (ECO stage overflow); before the mend setup +0.027 ns, hold +0.042 ns at fast, `clk_core` skew 0.367 ns, every electrical limit met, IR drop 0.216 %, DRC, LVS and the frozen checks pass | release-16; release-15 |
| reset | no control output unknown after reset | `make check-xprop` passes (Icarus, 500 cycles) | release-16 |
| CI | about 20 minutes | 1,020 s for `.ci/run` on this machine at `NUM_CORES=4` and an empty HOME, from a fresh clone of commit 4682c82, beside a layout run on 14 threads; it passed | |

`signoff/pending` lists two misses: the placed utilization of the floorplan check, which the fade mend's holding queues raised above the check's window in the frozen outline (floorplan document), and the reduced outline's routing, whose layout of the current RTL did not finish. The base outline of the current RTL passes sign-off, so nothing of it is listed. The known gaps, with their causes, are in the verification document and the run records.

## Releases

The fade mend has no release yet, because its reduced outline has not finished. Release 1.4 is the commit tagged `v1.4`. Its RTL has the three faults that the fade mend closes. It hands over both layouts of run release-15 from one netlist, with the views that `make views` writes for each (GDS, LEF abstract, Liberty models for `func` and `shift` at slow and fast, netlists with and without supply pins, SPEF per extraction corner, self-contained SDC per mode and the pin table), all read back, and the integration notes in `doc/integration.rst`, whose figures are release-15's. Both layouts pass the release bars (`signoff run --release`: base 29 passed, reduced 30 passed) and `make signoff` (runs, release-15). Their stages up to the resize stage were built at a796e88 in release-14's clean checkout, with inputs equal to the release commit's, and the closing stage onward at f413e78.

Release 1.3 (tag `v1.3`) handed over both layouts of run release-9, whose stages up to the resize stage were built at 7d1507b and the closing stage at 8ab5660 in one checkout. Its RTL has the three delay-256 faults that 5287b43 mends and lacks the backlog discard of 309cb23. Release 1.2 (tag `v1.2`) handed over the layouts of release-6, in which the reduced layout failed sign-off only on the sign-off command's extraction of one SRAM tie net; its RTL has the four defects that 7d1507b mends. Release 1.1 (tag `v1.1`) handed over the layouts of release-4, and release 1.0 (tag `v1.0`) those of release-3.

## Tools

The project needs the machine's sign-off command `signoff`, which is its only sign-off: a design is signed off only when `make signoff` from a clean checkout ends in SIGNOFF PASS from `signoff run signoff/demod.toml` on both outlines and the project's own checks pass. Besides it: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog (for the four-state check), KLayout with its Python module, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs what is missing from Debian's packages.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: checks the generated cases against the model, runs the `taps` and `fade` cases at every accepted `TAPS` (`make check-taps`), runs the SRAM model's spoiled copy (`make test-check-sram-model`), runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through placement with the floorplan check and `signoff run --early` |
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
| `python3 model/fade_probe.py` | the reference model alone with every branch within one sample of arrival jitter, one branch at delay 256 and fades on another; fails on an overflow or a starvation of a branch whose samples keep coming (outside CI, about 8 minutes at `--seeds 8`) |
| `make hold-census` | the hold repairs' delay cells of a layout's final database (or `HOLD_ODB`) by what starts and ends their paths, with the hold slack of their loads without them (`scripts/hold_census.tcl`) |
| `make check-xprop`, `make check-scan`, `make check-joins`, `make check-taps`, `make check-sram-model` | the four-state reset check, the scan flush, the geometric join check of every routed net, the `taps` and `fade` cases at `TAPS` 4, 8 and 12, and the twelve cases with the two-port SRAM model that stops on a read and a write of one word, with `test-` targets that run them on spoiled inputs |

`build/` holds every result and is made anew by `make`.

Scripts and patches of trial runs stay in the tree but are not part of the flow, the build or CI: `scripts/eco_incremental_*` ran at commit 7fe2f4e on reduced-2's final database (`runs/eco-incremental-1.rst`), `runs/skew-2-t4.patch` and `runs/skew-2-t5.patch` apply to commit ac9ce9e (`runs/skew-2.rst`), and `runs/rebuild-6.patch` to commit 1c52ca2 (`runs/rebuild-6.rst`); the flow took that last change over in release-6. `runs/release-15-notch.patch` names net `_089067_` of release-15's base netlist (commit f413e78) in the closing stage's list of nets to route again; at f413e78 that entry is part of `flow/eco_close.tcl`, and the patch applies to the file from commit 2a14a63 on, where the list is empty for the current netlist. No ECO script or patch is applied to the released layouts beyond the flow's own stages.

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
| `runs/` | run table and records with layout pictures, and the patches of trial runs that are not part of the flow |
