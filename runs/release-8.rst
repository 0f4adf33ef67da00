release-8: make signoff from a clean checkout of the release commit
===================================================================

This run built both outlines from an empty build folder at the commit tagged v1.2 (4024ba3) and signed them off in
one command. It changed no flow input. Its purpose was the one step that release 1.2 still lacked: a ``make
signoff`` from a clean checkout of the release commit.

What was run, in order (UTC, 2026-12-23):

1. 06:27: a fresh clone of 4024ba3 with an empty build folder, ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``,
   nothing else heavy beside it. It ended at 11:38 with exit status 0.
2. 06:29, in the clone that holds release-6's layouts: ``signoff run signoff/demod.toml -D variant=reduced --only
   parasitics --out build/signoff_reduced_par``, to try the ``tool:`` row again (signoff 1.6d, as before).
3. 06:30 and 06:53: the stricter antenna deck of 'signoff help closing' (section ihp-sg13g2) on release-6's GDS of
   each outline, one KLayout process at a time (below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - reduced
   * - synthesis to detailed placement
     - 06:27 to 06:39
     - 06:40 to 06:52 (after the base outline's placement)
   * - clock tree, global route ended
     - 06:45, 06:53
     - 06:58, 07:06
   * - detailed routing ended
     - 07:53
     - 08:12
   * - ECO ended
     - 09:40
     - 10:05
   * - resize and finishing ended
     - 10:10
     - 10:36
   * - sign-off command, DRC item
     - 3,765 s
     - 3,516 s

Result
------

::

    SIGNOFF PASS demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823 (planned 824 823 823 823 823 823 823 823 )
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 68815 of 68815 nets in one piece

    OPEN  parasitics   0 of 3 items passed, 231 s
            fail slow_1p08V_125C: 1 of 69365 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_net_87 [open: tool: ...]
    SIGNOFF OPEN demod-reduced (not signed off): 29 passed; open: parasitics; not applicable: rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 823 823 823 823 823 823 823 (planned 824 823 823 823 823 823 823 823 )
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    FLOORPLAN CHECK PASSED
    JOINS PASS 69365 of 69365 nets in one piece

    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order
    pin comparison failed the moved pin as expected

Every database was compared with release-6's by its MD5 sum:

.. list-table::
   :header-rows: 1

   * - file
     - base
     - reduced
   * - ``1_2_yosys.v``
     - equal
     - (the base netlist)
   * - ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``
     - equal
     - equal
   * - ``6_1_eco.odb``
     - equal
     - equal
   * - ``6_final.odb``
     - equal
     - equal
   * - ``6_final.gds``
     - equal record for record except the dates in the library and structure headers (1 and 326 records)
     - the same (1 and 325 records)

So the layouts of release 1.2 are rebuilt from the release commit's own files, file for file, and the verdicts equal
release-7's: base SIGNOFF PASS, reduced SIGNOFF OPEN on the command's parasitics fault alone. ``--record`` left
``runs/signoff.csv`` unchanged, and both clock reports equal release-6's line for line, so every figure of
release-7's table stands for this run too. The GDS comparison was made by a one-off script that reads the GDS
records of both files and lists those that differ by record type; it is not kept.

The ``tool:`` row, tried again in item 2, failed as before (``0 of 3 items passed, 156 s``, ``sram_tie_net_87`` at
all three corners). It stays in ``signoff/pending``; the net join check stands in.

Stricter antenna reading
------------------------

'signoff help closing' (section ihp-sg13g2) notes that the kit's antenna deck passes nets whose driver is joined
only on a higher metal, and gives a stricter copy of the deck made by ``sed`` from the kit's. That copy was made in
/tmp (not in the project) and run on release-6's GDS of each outline, which equal this run's but for the dates. Seen
to fail first: on a small GDS of one gate under a 1,600 um2 Metal1 plate without a diode, it listed the gate under
Ant.b_Metal1 and every layer above.

.. list-table::
   :header-rows: 1

   * - layout
     - run time, memory
     - gates over the ratio of 200
   * - base
     - 22.6 min, 3.5 GB
     - none
   * - reduced
     - 24.8 min, 3.5 GB
     - 6 gates on 3 nets, cumulative ratios 200.09 to 201.94, almost all of it on Metal4

The three nets of the reduced layout, found by location in the final database, are ``net2173`` into the output
buffer ``output2174`` near the north edge, ``net16351`` into the D pin of
``u_engine.g_tile[0].u_tile.g_tap[2].value[1]`` and one input of ``_225612_`` (an o21ai_1 near the west edge). The
same note says that a ratio up to 220 against the limit of 200 may stand. The sign-off antenna and DRC items and
the flow's antenna check pass both layouts. These three nets were not repaired, and the reading is not part of the
project's checks.

Not run or not checked
----------------------

- ``signoff run --release`` and ``make views`` were not run again on this run's databases. They equal release-6's,
  on which release-7 ran both.
- ``.ci/run`` was not run for this record. The CI service passed 4024ba3 in 781 s.
- The reduced outline's hold at fast (+0.031 ns, ``cp_main_data[15]`` to its input register) was not worked on. Its
  input delay is referenced to a register's clock pin, and the margin is the clock skew between that pin and the
  input register.
