release-7: sign-off, release bars and hand-off views of release-6's layouts (release 1.2)
=======================================================================================

This run built no layout. It took the final databases of release-6 and ran on them what a release needs: ``make
signoff`` at commit 8e12b4f, the release bars of the sign-off command on each outline, ``make views`` and the pin
comparison. Commit 8e12b4f differs from 00368a8, which built the layouts, only in the Makefile's folders for the scan
and four-state checks and in records, so no flow input changed.

What was run, in order (UTC, 2026-12-23):

1. 01:43, in the clone of 00368a8 that built release-6: ``signoff run signoff/demod.toml -D variant=reduced --only
   parasitics --out build/signoff_reduced_par``, to try the open ``tool:`` row again (signoff 1.6d, as before).
2. A fresh clone of 8e12b4f with a copy of release-6's build folder (its sign-off folders left out). The content
   stamps of every stage, base and reduced, were found equal, so no stage ran again.
3. 02:00: ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` (first attempt). Beside it, ``make views`` (02:01 to
   02:28, one thread), and both ``signoff run --release`` runs, which were stopped at 02:05 with the machine at a
   load of 62 and 30 GB in use.
4. 02:41: ``signoff run signoff/demod.toml -D variant=V --release --out build/signoff_V_release`` for both outlines,
   started while the first ``make signoff`` was still in DRC. At 02:48 the kernel's out-of-memory killer stopped
   the reduced level's sign-off process (6.5 GB) in its DRC, so that level ended in an error although its project
   checks then passed. The base level ended in SIGNOFF PASS and the release runs finished at 03:09 and 03:10.
5. 03:18: ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` again, with nothing else running.

Sign-off
--------

The second ``make signoff`` (03:18 to 04:15) rebuilt nothing, ran the sign-off command on both levels side by
side, the scan, four-state, floorplan and net join checks of each in a folder of its own, the clock report, and the
pin comparison with its test. It ended without error::

    PASS  parasitics   3 of 3 items passed, 372 s
    PASS  lvs          11 of 11 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 3216 s
    SIGNOFF PASS demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823 (planned 824 823 823 823 823 823 823 823 )
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 68815 of 68815 nets in one piece

    OPEN  parasitics   0 of 3 items passed, 319 s
    PASS  lvs          11 of 11 items passed, 1257 s
    PASS  drc          3 of 3 items passed, 3181 s
    SIGNOFF OPEN demod-reduced (not signed off): 29 passed; open: parasitics; not applicable: rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823 (planned 824 823 823 823 823 823 823 823 )
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 69365 of 69365 nets in one piece

    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order
    pin comparison failed the moved pin as expected

The reduced verdict is OPEN, not FAIL as in release-6, because the pending row now names the reduced layout; its
only open item is the parasitics fault. The scan flushes of both outlines passed inside one ``make signoff`` for the
first time, in their own folders. ``--record`` left ``runs/signoff.csv`` unchanged, and the clock reports equal
release-6's line for line.

Release bars
------------

Under ``--release`` the DRC item leaves out the kit's extra rules for a design of over 10,000 cells (the
command's note), which ``make signoff`` ran. Neither run checked density (the command's note). The base layout::

    PASS  parasitics   3 of 3 items passed, 589 s
    PASS  electrical   19 of 19 items passed, 590 s
    PASS  slack        36 of 36 items passed, 594 s
    PASS  lvs          11 of 11 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The reduced layout::

    FAIL  parasitics   0 of 3 items passed, 496 s
            fail slow_1p08V_125C: 1 of 69365 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_net_87 [open: tool: ...]
    PASS  lvs          11 of 11 items passed, 1591 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL demod-reduced (not signed off): 30 passed; failed: parasitics; not applicable: rebuilt, levels, faults

The ``tool:`` row, tried again on its own in item 1, failed in the same way (``0 of 3 items passed, 182 s``, the
same net at all three corners). It stays in ``signoff/pending``; the net join check stands in.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup, slow, ``func`` (ns)
     - +0.070
     - +0.058
   * - setup, slow, ``shift`` (ns)
     - +5.975
     - +5.873
   * - hold, fast (ns)
     - +0.052
     - +0.031 (``cp_main_data[15]`` to its input register)
   * - hold, slow (ns)
     - +0.193
     - +0.177
   * - ``clk_core`` skew by sign-off (ns)
     - 0.451
     - 0.301
   * - cell area (um2), utilization
     - 1,038,049, 49.1 %
     - 1,042,732, 51.3 %
   * - final cells
     - 69,069
     - 69,627
   * - wire length (m)
     - 3.799
     - 3.940
   * - power (mW), clock network
     - 86.04, 36.73
     - 85.96, 36.05
   * - static drop VDD / VSS
     - 0.149 % / 0.152 %
     - 0.162 % / 0.190 %
   * - lines, branches, mutants, control mutants
     - 98.2 %, 96.1 %, 27 of 30, 17 of 20
     - the same

Views
-----

``make views`` wrote every view of both layouts and read it back::

    LEF PASS 2600.00 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2535000.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    READBACK PASS func at slow
    ...
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged
    LEF PASS 2497.28 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2401464.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    GDS PASS build/views/reduced/demod.gds: top cell demod of 2497.28 by 1300.0 um with 8 SRAMs merged

with the read-back passing in both modes at both corners of each layout (8 of 8). Each timing model was written in
an OpenROAD session with only its own corner loaded. The models differ from the flat netlist with its SPEF, setup
at slow and hold at fast in ``func``, as follows (model less flat, ns):

.. list-table::
   :header-rows: 1

   * - ports
     - base, setup at slow
     - base, hold at fast
     - reduced, setup at slow
     - reduced, hold at fast
   * - inputs
     - -0.026 to +0.224
     - +0.032 to +0.060
     - +0.033 to +0.199
     - +0.014 to +0.060
   * - outputs
     - +0.048 to +0.053
     - -0.014 to -0.012
     - +0.057 to +0.061
     - -0.015 to -0.014
   * - reset pins
     - +0.822
     - none
     - +0.932
     - none

The least port slack of the flat timing is +0.143 ns of setup at the base layout's configuration inputs and
+0.031 ns of hold at the reduced layout's co-polar inputs. The clock arrivals that the hand-off constraints assume
are 2.122 and 0.867 ns for ``clk_core`` (late at slow, early at fast) in the base layout and 2.025 and 0.825 ns in
the reduced one. ``doc/integration.rst`` now gives these layouts' figures.

Fanout as OpenROAD counts it
----------------------------

The ECO's closing table counted fanout violations that sign-off's electrical check does not (9 in the reduced
outline, and two register outputs in the base outline had not been read). Every signal net of both final
databases with more than eight input loads was listed by an OpenROAD session over the database (loads by master),
with this result:

.. list-table::
   :header-rows: 1

   * - layout
     - nets over 8 loads
     - over 8 without antenna diodes
   * - base
     - 6 (``u_backend.order_symbol[2]``, ``u_sequencer.start_delay[0]`` and four buffer outputs)
     - 1, the ``scan_mode`` port (19 loads, no driving cell in the block)
   * - reduced
     - 11 (among them ``u_frontend.read_data[82]`` with 21 loads, 18 of them diodes)
     - 1, the same ``scan_mode`` port

So every fanout miss that the flow reports on a cell output is made of antenna diodes, which sign-off counts as
capacitance and not as fanout. The listing was a one-off session and is not kept as a script.

Clean checkout through detailed routing
---------------------------------------

A fresh clone of 1004ae4 (which differs from the commit tagged v1.2 only in this record, the run table and the README) with an empty build folder then ran ``make place VARIANT=base
NUM_CORES=7`` and then ``make route`` for both outlines side by side at 7 threads each (04:22 on). Each database
was compared with release-6's by its MD5 sum:

.. list-table::
   :header-rows: 1

   * - file
     - base
     - reduced
   * - ``1_2_yosys.v``
     - equal
     - (the base netlist)
   * - ``3_place.odb``
     - equal
     - equal
   * - ``4_cts.odb``
     - equal
     - equal
   * - ``5_route.odb``
     - equal (detailed routing 3,616 s)
     - equal (detailed routing 3,914 s)

The ECO, resize and finishing stages and sign-off were not run on this clone, because they take about four more
hours; their inputs are the routed databases compared above.

Not run or not checked
----------------------

- A ``make signoff`` from a clean checkout. The layouts come from release-6, whose stages up to the ECO were built
  by a clean checkout of 648a2eb; a clean checkout of the release commit was taken through detailed routing only.
- ``.ci/run`` was not run for this record; the CI service passed 8e12b4f in 875 s.
- The reduced outline's hold at fast (+0.031 ns) was not improved; it is met at sign-off with the ECO's margin.
- The first ``make signoff`` of item 3 failed on the reduced level because of the out-of-memory stop, not because
  of a check; it is kept here because it happened.
