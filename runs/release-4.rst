release-4: repeater removal, weak-gate buffers and rounds in the resize stage (release 1.1)
==========================================================================================

Both outlines kept release-3's databases up to the ECO, since none of their inputs changed, and ran the reworked
resize stage (``flow/eco_resize.tcl``) and the finishing stage again: the base outline at 7 threads, as every base
stage before it, and the reduced outline at 8 (12 in release-3 from routing on). Both final databases come from
commit f1054c5; commit be1cd69 changed only ``signoff/pending`` and ``runs/signoff.csv``, and 96308b6 one comment of
the resize stage, after which the stage was run again to the same files.

What was run, in order (UTC, 2026-12-21 and 22):

1. Trial of the first rework, in the working tree: ``make resize VARIANT=reduced NUM_CORES=8`` and ``make resize
   VARIANT=base NUM_CORES=7`` side by side (22:05). The script was edited while they ran: the base run ended in an
   error after its round (22:26), and the reduced run was stopped (22:28).
2. Second trial, working tree: the same two commands (22:29 to 22:52 and 23:06). Both routed; the reduced one ended
   at -0.049 ns.
3. Third trial, working tree, with buffers after weak gates and rounds in the Makefile (23:11): the reduced run
   stopped before routing on ``invalid command name "NULL"`` (23:14), the base run's second round on ``invoked
   "return" outside of a proc`` (23:33).
4. At f1054c5's content: ``make resize VARIANT=reduced NUM_CORES=8`` and ``make resize VARIANT=base NUM_CORES=7``
   (23:35 to 00:14 and 23:58); committed as f1054c5.
5. At f1054c5: ``make signoff-level VARIANT=base NUM_CORES=7 SIGNOFF_FLAGS=--record`` and ``make signoff-level
   VARIANT=reduced NUM_CORES=8 SIGNOFF_FLAGS=--record``, which ran the finishing stage, the sign-off command in full
   and the project's checks.
6. At be1cd69: ``make release-level`` and ``make views`` for each outline, ``make views-test-readback``, ``make
   compare-pins`` and ``make test-compare-pins``.
7. At the content of 96308b6, which corrects one figure in a comment of ``flow/eco_resize.tcl``, in a second
   worktree with a copy of the build folder: ``make gds VARIANT=reduced NUM_CORES=8`` (with the stages before the
   resize stage held as made, see the last item below) and ``make gds VARIANT=base NUM_CORES=7``. Both wrote
   ``6_1_fill.odb``, ``6_final.def`` and ``6_final.v`` identical to those signed off (same MD5 sums).
8. ``.ci/run`` on a fresh clone of c2adf36 with an empty HOME, beside the base run of item 7: passed in 1,048 s.

Why the stage changed
---------------------

release-3's resize stage took the reduced outline from -0.145 ns after the ECO to -0.290 ns. Its worst path, from
``u_sequencer.fresh[0]`` to ``u_sequencer.full_held[10]``, read at sign-off::

     2   43.6197    0.1820    0.4784    2.5094 ^ u_frontend.u_sequencer.fresh[0]$_DFF_PN1_/Q (sg13g2_sdfrbpq_2)
    ...
     2    6.2666    0.1314    0.1946    4.7451 ^ _160381_/Y (sg13g2_nor3_2)
     1    4.3795    0.0373    0.1593    4.9044 ^ rebuffer23200/X (sg13g2_buf_2)
     1    4.2193    0.0330    0.1079    5.0124 ^ rebuffer23199/X (sg13g2_buf_2)
     1    7.1909    0.0411    0.1127    5.1250 ^ rebuffer23191/X (sg13g2_buf_2)
     1    6.0348    0.0684    0.0707    5.1958 v _160383_/Y (sg13g2_nand2_2)
    ...
     1    3.3826    0.0372    0.1778    5.7821 ^ rebuffer23724/X (sg13g2_buf_2)
     1    3.8838    0.0321    0.1069    5.8890 ^ rebuffer21896/X (sg13g2_buf_2)
     1    6.2850    0.0385    0.1099    5.9989 ^ place15595/X (sg13g2_buf_2)
    ...
     1   45.8959    0.6417    0.5573    8.7222 v _167681_/Y (sg13g2_nand3_1)

Three findings came from it and from the stage's log:

- Two chains of three repeaters, each buffer with one load, lie within 12 um of their driver and final load
  (``_160381_`` at 1,199.5 / 1,035.7 um, the three buffers between x = 1,187.5 and 1,194.2 um, ``_160383_`` at
  1,195.7 / 1,039.5 um). They cost 0.38 and 0.39 ns on wires whose own delay is a few picoseconds; they are left
  from repairs made when those cells stood further apart.
- Upsizing made two things worse: the scan flop ``fresh[0]`` as ``sdfrbpq_2`` takes 0.478 ns from clock to output
  against 0.359 ns as ``sdfrbpq_1``, and legalization moved one of the wider cells 152.6 um from its wires.
- ``_167681_`` is a ``nand3``, which the library has in drive 1 only; it drives a 146.9 um net of 46 fF.

The stage now, on the paths within 0.05 ns of failing:

1. removes a repeater of the resizer (``rebuffer``, ``place``, ``split`` or ``wire`` buffers; never hold, SRAM pin
   or clock buffers) whose input net has it as the only load, whose output net has one load, and whose driver and
   load lie within 60 um; a chain is taken buffer by buffer;
2. gives every drive-1 gate the drive-2 cell of its family, but no register or latch;
3. gives a drive-1 gate without a drive-2 cell, whose net spans more than 60 um, a ``buf_4`` beside it;
4. legalizes only the changed cells, and returns an upsized gate that moved more than 10 um to its old size and place;
5. routes the nets of every changed cell again, repairs antennas, extracts, and keeps the round only if setup
   improved and hold still passes; otherwise the round's input is kept.

``make resize`` runs up to three rounds, each in a session of its own from the last one kept, because an extraction
in the session reorders the wires that the router then misreads (eco-incremental-1).

Trials
------

The first trial was stopped because the script had been edited while both runs used it. OpenROAD reads a script
command by command as it runs, so the base run, once its round had been kept, read a shifted tail of the edited
file::

    ECO resize: the round is kept
    Error: eco_resize.tcl, 274 Ambiguous command name "s": save_animated_gif save_clocktree_image ...

The reduced run of the first trial removed only 2 of the 6 repeaters: each load was connected to its new net only
after incremental global routing had opened, so the next buffer up a chain saw an output net without a load. The
second trial connects the load at once and touches it again once global routing is open. It removed 4 repeaters,
upsized 43 gates and returned 5 (``place18346``, ``_156545_``, ``_155754_``, ``_156501_``, ``_140753_``) that
legalization had moved 10 to 20 um, and ended at -0.049 ns on one endpoint (``fresh[0]`` to ``full_held[10]``,
-0.050 ns by its estimate before routing). The path then ran through ``_167681_`` as above, which led to the buffer
after weak gates.

The third trial stopped twice on the script's own faults: a register name with escaped brackets was looked up in
the database and not found (``invalid command name "NULL"``), and the second base round, which found setup met,
ended with ``return`` outside a procedure, which a script read command by command does not take. Both are fixed in
f1054c5.

Results of the stage
--------------------

.. list-table::
   :header-rows: 1

   * - round 1
     - base
     - reduced
   * - before (the ECO's extraction)
     - setup -0.059 ns (TNS -0.081), hold +0.098 ns
     - setup -0.145 ns (TNS -0.317), hold +0.099 ns
   * - repeaters removed
     - 0
     - 4 (``place15595``, ``rebuffer21896``, ``rebuffer23191``, ``rebuffer23199``)
   * - gates upsized (returned after legalization)
     - 66 (3)
     - 43 (5); 24 of them buffers
   * - buffers after weak gates
     - 0
     - 1 (after ``_167681_``)
   * - nets routed again
     - 148
     - 92
   * - setup estimate before routing
     - +0.063 ns
     - +0.051 ns
   * - router violations by iteration
     - 382, 193, 188, 0
     - 334, 152, 149, 2, 0; one antenna diode, then 15, 1, 0
   * - after routing, new extraction scaled as sign-off scales it
     - setup +0.077 ns, hold +0.098 ns
     - setup +0.051 ns, hold +0.099 ns
   * - round 2
     - setup met, round 1 kept
     - setup met, round 1 kept

In both outlines the estimate on the old wires was within 0.014 ns of the extraction after routing, where release-3's
reduced round read -0.102 ns before routing and -0.290 ns after it.

Sign-off
--------

``make signoff-level SIGNOFF_FLAGS=--record`` ran the sign-off command in full on each final database at f1054c5.
The base layout ended in SIGNOFF OPEN on its 'tool:' row alone, and the reduced layout in SIGNOFF FAIL only because
its pending setup row no longer failed::

    base:    OPEN  parasitics   0 of 3 items passed, 293 s
             PASS  slack        36 of 36 items passed, 303 s
             PASS  drc          3 of 3 items passed, 3924 s
             SIGNOFF OPEN demod-base (not signed off): 28 passed; open: parasitics; not applicable: frozen, rebuilt, levels, faults, record
    reduced: FAIL  slack        36 of 37 items passed, 257 s
                     fail pending/*: nothing fails under the pending row demod-reduced:slack: remove the row
             SIGNOFF FAIL demod-reduced (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The row was removed (be1cd69). The parasitics item reads the same net as in release-1 to release-3
(``sram_tie_net_123``, see release-3). The project's checks passed on both final databases::

    base:    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823
             XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
             FLOORPLAN CHECK PASSED
             JOINS PASS 69134 of 69134 nets in one piece
    reduced: SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823
             FLOORPLAN CHECK PASSED
             JOINS PASS 69799 of 69799 nets in one piece

The four-state check runs on the RTL and passed in both runs.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base, release-3
     - base, release-4
     - reduced, release-3
     - reduced, release-4
   * - setup, func, slow
     - +0.032 ns
     - +0.077 ns
     - -0.290 ns
     - +0.051 ns
   * - setup, shift, slow
     - +5.982 ns
     - +5.982 ns
     - not read
     - +5.946 ns
   * - hold, fast (func and shift)
     - +0.098 ns
     - +0.098 ns
     - +0.099 ns
     - +0.099 ns
   * - cell area (utilization by sign-off's count)
     - 1,042,790 um2 (49.2 %)
     - 1,042,906 um2 (49.2 %)
     - 1,049,578 um2 (51.5 %)
     - 1,049,571 um2 (51.5 %)
   * - cells in the final layout
     - 69,450
     - 69,450
     - not read
     - 70,100
   * - wire
     - 3.797 m
     - 3.797 m
     - 3.950 m
     - 3.949 m
   * - power at the sign-off workload (clock network)
     - 85.50 mW (36.14)
     - 85.50 mW (36.14)
     - 85.78 mW (35.72)
     - 85.77 mW (35.71)
   * - static IR drop
     - 0.148 %
     - 0.148 % (1.77 mV)
     - 0.164 %
     - 0.164 % (1.97 mV)
   * - ``clk_core`` skew, sign-off's clock check; project's clock report at slow and fast
     - 0.492 ns; 0.489 and 0.283 ns
     - 0.492 ns; 0.489 and 0.283 ns
     - 0.379 and 0.212 ns (report)
     - 0.377 ns; 0.379 and 0.212 ns

Every slew, capacitance and fanout limit is met in both (electrical 19 of 19), and routing, antennas, DRC, LVS, IR
drop, crossings, equivalence, gate-level simulation and power pass.

Release runs
------------

At be1cd69, ``make release-level`` recorded each layout's figures in ``runs/signoff.csv`` and ran ``signoff run
--release`` in full. The base layout::

    FAIL  parasitics   0 of 3 items passed, 406 s
    PASS  electrical   19 of 19 items passed, 406 s
    PASS  slack        36 of 36 items passed, 466 s
    PASS  lvs          11 of 11 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1803 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL demod-base (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults

The reduced layout::

    PASS  parasitics   3 of 3 items passed, 408 s
    PASS  electrical   19 of 19 items passed, 413 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  frozen       2 of 2 items passed, 833 s
    PASS  lvs          11 of 11 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod-reduced: 31 passed; not applicable: rebuilt, levels, faults

``make views`` wrote every view of both layouts and read it back, and ``make views-test-readback`` failed the pin
table with one pin moved by a track, as it must::

    LEF PASS 2600.00 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2535000.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    READBACK PASS func at slow
    READBACK PASS func at fast
    READBACK PASS shift at slow
    READBACK PASS shift at fast
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged
    LEF PASS 2497.28 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2401464.0 um2
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins
    GDS PASS build/views/reduced/demod.gds: top cell demod of 2497.28 by 1300.0 um with 8 SRAMs merged

and the reduced layout's read-back passed in both modes at both corners.

In the base layout the models differ from the flat netlist with its SPEF at slow by -0.024 to +0.216 ns at the
inputs (configuration inputs most), +0.048 to +0.053 ns at the outputs and +0.830 ns at the reset pins, and at fast
by +0.048 to +0.071 ns of hold at the inputs and -0.014 to -0.012 ns at the outputs. In the reduced layout they differ at slow by +0.019
to +0.212 ns at the inputs, +0.057 to +0.062 ns at the outputs and +0.918 ns at the reset pins, and at fast by
+0.020 to +0.065 ns at the inputs and -0.015 to -0.014 ns at the outputs. Every port group has positive slack in
both layouts at both corners; the least is the reduced layout's configuration input, +0.066 ns of setup at slow.

``make compare-pins`` on the two final layouts, and its test::

    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order
    pin comparison failed the moved pin as expected

Final layouts (``make route-image``), base and reduced:

.. image:: release-4-base.png

.. image:: release-4-reduced.png

Not run or not checked
----------------------

- ``make signoff`` from a clean checkout. The databases were built stage by stage by ``make``, and the content stamps
  carried every stage before the resize stage over from release-3 (base: release-2). Nor was ``make signoff`` run as
  one command: its two levels ran as ``make signoff-level`` side by side at f1054c5, and the pin comparison at
  be1cd69.
- The base outline's parasitics item stays a fault of the sign-off extraction (``signoff/pending``); the net join
  check stands in.
- The rebuffer chains and short repeaters come from the placement and clock tree stages' repairs; their cause there
  was not read, and the ECO and the resize stage remove them afterwards.
- Clock skew (0.49 ns at slow in the base outline), the SRAM pin registers' placement and the SRAM clock offset
  were not reworked; hold is met at sign-off with the ECO's hold buffers.
- The ``legalize_changed`` procedure is repeated from ``flow/eco.tcl``; sharing it would change the ECO stage's
  inputs and rebuild both ECOs.
- The reduced outline's placement stamp holds the absolute path of ``flow/column_density.tcl`` (``PLACE_SETTINGS``
  names it by ``$(CURDIR)``), so a checkout at another path places the reduced outline again although no input
  changed. It was found when the resize stage was run again in a second worktree, and is not fixed here, because
  the fix itself changes the stamp.
