release-5: make signoff from a clean checkout of ac9ce9e
========================================================

A fresh clone of commit ac9ce9e, with an empty build folder, ran ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``:
both outlines from synthesis to sign-off, side by side at 7 threads each, the project's checks on each, then the pin
comparison and its test. After it, on the same clone: ``make release-level VARIANT=base NUM_CORES=7`` and ``make
views VARIANT=base``; for the reduced outline, ``signoff run signoff/demod.toml -D variant=reduced --release --out
build/signoff_reduced_release`` (its own output folder, beside the running ``make signoff``) and ``make views
VARIANT=reduced``.

Where the evidence is
---------------------

The clone, its build folder and every log of this run were on a machine that was replaced before this record was
written. No report excerpt or layout picture could be kept. The figures and verdicts below are those read from the
run's logs and reports while it ran; nothing below was read again. The layouts are those of release-4 (see the
reproducibility table), whose record holds their pictures and the tool's lines.

Times (UTC, 2026-12-22)
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - reduced
   * - synthesis, floorplan, placement
     - 03:06 to about 03:21 (2.5, 1 and 10.5 minutes)
     - floorplan from 03:21, placement to 03:36
   * - clock tree
     - 5 minutes
     - to 03:43
   * - global route
     - 9.5 minutes
     - to 03:54
   * - detailed route
     - 65 minutes
     - to 05:05 (71 minutes)
   * - ECO
     - 94 minutes
     - to 06:45 (100 minutes)
   * - resize stage
     - 20 minutes
     - to about 07:25
   * - finishing, GDS
     - 4 minutes, to 06:38
     - 07:28:54
   * - sign-off and the project's checks
     - to 07:47
     - ``make signoff`` ended 08:28:55

The machine's load was 17 to 22 while the release runs overlapped ``make signoff``; stage times are therefore not
those of an idle machine.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - base
     - reduced
   * - ``make signoff`` (sign-off command with ``--record``)
     - SIGNOFF OPEN: 27 passed, parasitics open; not applicable: lock, frozen, rebuilt, levels, faults, record
     - SIGNOFF PASS: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   * - project's checks in ``make signoff``
     - scan flush PASS (8 chains, 1,080 cycles), four-state PASS, floorplan check ran, net joins PASS (69,134 of
       69,134)
     - ran in the reduced outline's log; their result lines were not kept
   * - release
     - ``make release-level``: record run 16 of 16 passed; ``--release`` SIGNOFF FAIL on parasitics only (28
       passed; not applicable: lock, frozen, rebuilt, levels, faults); make exit 2
     - ``signoff run --release``: SIGNOFF PASS (30 passed; not applicable: lock, rebuilt, levels, faults)
   * - ``make views``
     - exit 0
     - exit 0

The lock item is not applicable in this clone, because the locked limits that the command compares were not
beside it; in release-4, run in the project's own checkout, it passed. The base outline's parasitics item is the
fault of the sign-off command listed in ``signoff/pending`` (``sram_tie_net_123`` read as two pieces).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup WNS at slow (ns)
     - +0.0768
     - +0.0512
   * - hold WNS at fast (ns)
     - +0.0978
     - +0.0993
   * - standard-cell area (um2)
     - 1,042,906
     - 1,049,571
   * - wire length (m)
     - 3.797
     - 3.949
   * - power (mW)
     - 85.50
     - 85.77

These equal release-4's.

Reproducibility
---------------

Every stage file of both outlines was compared with release-4's by MD5: ``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_1_eco.odb``, ``6_1_fill.odb``, ``6_final.def`` and
``6_final.v`` were equal in both outlines. The base outline's ``5_1_grt.odb`` differed in 1,030 bytes (two records
stored in the other order), while its ``route.guide`` and every later file were equal. The GDS files were equal once
the dates in their BGNLIB and BGNSTR records were set to zero. The reduced outline's routing and ECO at 7 threads
wrote the same files as release-3's and release-4's at 12 and 8 threads.

So a ``make signoff`` from committed files rebuilds the release-4 layouts exactly, from an empty build folder at
another path (the Makefile change of ac9ce9e keeps the reduced placement stamp free of the checkout's path).

Not done
--------

- The reduced outline's release bars ran as a plain ``signoff run --release`` with its own output folder, not
  through ``make release-level``, so that they could run beside ``make signoff``; its record run (``--record`` on
  the recorded checks) came from ``make signoff`` itself.
- ``runs/signoff.csv`` as renewed by the run was not compared with the committed one before the machine was
  replaced; the committed file is release-4's.
- The pin comparison and its test ran at the end of ``make signoff``; their result lines, and the exit status of
  ``make signoff``, were not kept.
- The base outline's verdict stays SIGNOFF FAIL on the sign-off command's parasitics fault, so the design is not
  signed off.
