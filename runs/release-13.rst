release-13: both outlines of the backlog discard from a clean checkout
=====================================================================

This run lays out the RTL of commit 309cb23, in which the running branches discard one symbol of backlog after a
frame start that leaves a branch in FILL waiting at 259 samples (specification, Frame sequencer), in both outlines.
It was ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a fresh clone of commit ed0fdc0 with an empty build
folder, started at 15:42 UTC on 2026-12-24. Both layouts were built to GDS by 18:10, and the sign-off command had
passed LVS on both when the machine was shut down at about 18:25. The build folder went with the machine, so the
sign-off reports were never written, and the figures below are those that the stage logs printed during the run.

Timing
------

The netlist meets timing after the clock tree in the base outline and only just misses it in the reduced one, with
less margin than release-12's netlist. The ECO and resize stages then leave both outlines failing.

.. list-table::
   :header-rows: 1

   * - setup at slow (ns)
     - base
     - reduced
   * - clock tree stage
     - +0.037
     - -0.027
   * - ECO stage, at global routing after repair
     - -0.529
     - -0.371
   * - ECO stage, final extraction
     - -0.182
     - -0.286
   * - resize stage
     - round 1 kept (-0.001), round 2 discarded (-0.092)
     - round 1 discarded (-0.341)
   * - closing stage
     - -0.039
     - -0.171

Global routing had no overflow in either outline, and hold was met at fast in both. The sequencer's ``skip`` path,
which decides the frame, read +0.225 ns at the clock tree stage against +0.421 ns in release-12's netlist.

The reduced outline's worst paths after the closing stage ended at the MAC of tile 0 and at the sequencer:

- ``u_engine.g_tile[0].u_tile.u_mac.carry_q[0]``, -0.149 ns once the register fix below is in: a 36-level carry
  path from ``first_c`` through drive-1 gates, whose capture clock arrives 0.157 ns before the launch clock. The
  resize stage had upsized those gates and then taken the upsizes back, since legalization moved them by more than
  10 um.
- ``u_sequencer.accept_held[12]``, -0.010 ns.
- Before the fix, a MAC weight register (``sg13g2_sdfrbpq_1``) drove 186 fF with a 1.17 ns edge at slow.

Fix
---

Commit a796e88 lets the closing stage give a drive-1 register on a path within 0.02 ns of failing, whose output edge
is slower than 0.5 ns, the drive-2 cell of its family. On a copy of this run's reduced database the closing stage
then ended at -0.149 ns, against -0.171 ns without it. That still fails, and the run that follows (release-14) is
the first clean-checkout run with it.

Not done
--------

No sign-off report, layout picture, power or IR-drop figure of this run exists. The base outline's closing stage
was not run with the register fix.
