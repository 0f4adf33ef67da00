release-16: both outlines of the fade mend from a clean checkout, stopped unfinished
=====================================================================================

This run builds both outlines of the fade mend from an empty build folder. It was ``make signoff NUM_CORES=7
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6122c7e, from 01:14 UTC on 2026-12-26. Every later commit of
that day leaves the RTL and the flow settings as they are at 6122c7e, and changes the bench cases, the documents,
the floorplan check's reading of ``signoff/pending`` and the README. A first start at 7f96150, from 00:56, was
stopped at 01:13 in the base outline's detailed routing, because the RTL changed with 6122c7e.

The base outline was built to GDS by 03:53 and its sign-off started at 04:02. The reduced outline failed in the ECO
stage at about 04:01, when the global routing after the stage's repair buffers finished with overflow::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          163129         92678           56.81%             0 /  1 /  4
    Metal3          279795        195851           70.00%             1 /  0 /  1
    Metal4          391435        134132           34.27%             0 /  1 /  4
    Metal5          442476        207216           46.83%             1 /  0 /  3
    Total          1276835        629877           49.33%             2 /  2 / 12
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 384 GRT-0116

``make signoff`` then began the reduced ECO stage again under the reduced outline's sign-off target, which would
have failed the same way, and that second attempt was stopped at 04:09 to leave the machine to the base sign-off.
The base outline's sign-off passed, and the project's checks on it pass, with the floorplan check open on the
utilization that ``signoff/pending`` lists::

    PASS  slack        36 of 36 items passed, 329 s
    PASS  lvs          11 of 11 items passed, 871 s
    SIGNOFF PASS demod-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1141 cycles, lengths 885 885 885 885 885 885 885 884
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words
    OPEN utilization: listed in signoff/pending
    FLOORPLAN CHECK OPEN: 1 faults listed in signoff/pending
    JOINS PASS 74420 of 74420 nets in one piece

Before the sign-off ran, the run's checkout was moved from 6122c7e to 90b1716, which leaves every stage's inputs
as they were and brings the final bench cases and the floorplan check that reads ``signoff/pending``. The lock item
is not applicable because the clone has no locked limits beside it. ``make signoff`` ended with exit status 1, from
the reduced outline and the pin comparison. The base outline's sign-off figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - release-16 base
     - release-15 base, before the mend
   * - setup slack at slow, ``func`` (ns)
     - +0.078
     - +0.018
   * - hold slack at fast (ns)
     - +0.038
     - +0.019
   * - ``clk_core`` skew (ns)
     - 0.370
     - 0.306
   * - cell area (um2)
     - 1,128,261
     - 1,091,532
   * - logic cells by sign-off's count, placed cells
     - 62,891, 74,821
     - 60,879, 73,202
   * - utilization by sign-off's count (%)
     - 51.8
     - 50.7
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - IR drop
     - 0.215 % (2.59 mV)
     - 0.188 % (2.26 mV)
   * - power at the sign-off workload (mW)
     - 93.0, 39.9 in the clock network
     - 87.9, 37.5 in the clock network

Cause, reduced outline
----------------------

The overflow is one track in each of twelve places. Four of them lie in one column of global-routing cells at x =
1,289 to 1,296 um, from y = 655 to 785 um, beside the notch's inner corner, where the co-polar buses enter. Their
nets include the holding queue of co-polar main (``u_cp_main.held_data``), its input register and the co-polar main
pins, next to the tap and updater nets of tile 0. Seven are single vertical tracks in one row at y = 828 to 850 um, x = 842 to
936 um, over the line and tap nets of tile 0, and one is at the west edge beside the input bus of the west stack's
snapshot SRAMs. The reduced outline's route stage had left no
overflow (48.6 % of the resources used), so the repair buffers of the ECO stage (151 for slew and capacitance, 49
for setup and 56 for hold, against a start at -4.360 ns setup and -0.127 ns hold) tipped it. The placed cell area
grew by about 34,000 um2 with the mend, most of it in the four holding queues, and in the reduced outline that is
59.0 % of its free area by the floorplan check's measure.

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - reduced
   * - placement (floorplan check of ``.ci/run``, same RTL and flow)
     - 54.84 % utilization, 70,494 cells
     - 58.97 % by the same cell area
   * - global routing, overflow
     - 0 (41.8 % used)
     - 0 (48.6 % used)
   * - ECO stage, setup and hold after the buffers
     - -1.880 and +0.047 ns
     - -4.360 and -0.127 ns
   * - ECO stage, final extraction
     - -0.153 ns setup (TNS -1.101), +0.042 ns hold, no slew or capacitance violation
     - failed: global routing overflow of 12
   * - resize stage
     - round 1 kept (+0.079 on its estimate), round 2 began at +0.078 and ended the stage
     - not run
   * - closing stage
     - +0.078 ns setup and +0.042 ns hold at its extraction, nothing to mend
     - not run

Synthesis gave a chip area of 2,167,077 um2 with the SRAMs, against 2,100,815 um2 at 6d32f0e before the mend. The
floorplan check of ``.ci/run`` at 4682c82, whose RTL and flow equal 6122c7e's, measured 1,030,576 um2 of placed
cells, 54.84 % of the base free area, against 996,109 um2 and 53.01 % for the same check at 6d32f0e. Synthesized
alone, the co-polar buffer grows by 7,354 um2, the cross-polar buffer by 7,593 um2 and the sequencer by 982 um2, so
the four holding queues account for most of the growth. The outline is frozen, so the utilization miss stands in
``signoff/pending``.

The placed base outline's worst setup slack by register group (``make slack``, ideal clocks, estimated
parasitics) was -0.079 ns in ``u_backend.u_detector.sum``, with the sequencer's margin registers at +0.007 to
+0.080 ns. Global routing left no overflow in either outline (41.8 % and 48.6 % of the resources used).

The synthesized netlist passed all twelve testbench runs under the sign-off command's gate-level check
(``signoff run --only equiv,gatesim`` in the run's checkout: 12 of 13 items, the thirteenth and the equivalence
check needing the final database, which did not yet exist).

Not run
-------

The reduced outline's resize, closing and GDS stages, its sign-off, the project's checks on it and the pin
comparison did not run. No views were written and no release was made. ``--record`` wrote the base outline's
figures into the run's checkout only; ``runs/signoff.csv`` keeps those of release-15, the last release. The fixes for
the reduced outline's congestion were not tried: keeping the ECO stage's buffers out of the notch corner, or a
placement density limit there as the column beside the south stack already has, are the first candidates.

.. image:: release-16-base.png
   :alt: routed base outline of release-16
