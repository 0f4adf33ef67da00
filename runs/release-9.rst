release-9: both outlines of the mended RTL, signed off
=====================================================

This run lays out the netlist of commit 7d1507b, which mends four RTL defects (the cross-polar reset seen by the
core without a synchronizer, co-polar branches at delay 256 dropping a sample when they join, a snapshot ring of 8
entries at 12 taps, and a centring term of the wrong sign), in both outlines from synthesis. Its first sign-off
failed on a few last misses that the ECO and resize stages leave. A closing ECO stage (``flow/eco_close.tcl``,
commit 8ab5660) mended them on the routed databases, and ``make signoff`` at 8ab5660 gave SIGNOFF PASS on both
outlines.

What was run, in order (UTC, 2026-12-23 and 24), in this checkout with ``build/`` emptied by a new machine:

1. 22:57, RTL of the first mend: ``make place VARIANT=base`` and then ``make gds`` for both outlines side by side,
   7 threads each. Stopped at 23:14 in detailed routing, when the review of the mend (design review, "Review of the
   fixes") had led to three more RTL changes: the cross-polar inputs stopped through synchronizers in ``clk_xpol``,
   the sample after an acceptance exception dropped, and the centring term taken in pairs. Its clock tree stage had
   read setup -0.623 ns on placement estimates, on a chain of 30 single-load ``rebuffer`` buffers.
2. 23:14, the RTL as committed in 7d1507b: the same commands. Stopped at 23:48 in detailed routing, because the
   early sign-off run on its placement named a false hold path inside ``clk_xpol`` (the running flag's first stage
   matched the crossing exceptions); the SDC of 7d1507b keeps that path's checks. The clock tree stage read
   +0.132 ns here.
3. 23:48, the RTL and SDC of 7d1507b: the same commands, to GDS at 01:23 (base) and 01:56 (reduced). Synthesis and
   placement gave the same figures as item 2.
4. ``make signoff-level`` on each outline (base from 01:28, reduced from 02:00, stopped at 02:17 once its failures
   were known): base SIGNOFF FAIL on crossings, slack, clocks and electrical; reduced on crossings and slack.
5. 02:18 to 02:31, commit 8ab5660's closing stage on both outlines (``make gds``), 7 threads each. A first attempt
   at 02:18 compared slews and slacks in seconds where the tool gives nanoseconds, put a buffer before every clock pin
   and failed in legalization; it was stopped and the stage mended before item 5 ran.
6. 02:34 to 03:07, ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` at 8ab5660: every stage up to date, the
   sign-off command in full on both outlines side by side, the project's checks, the clock reports and the pin
   comparison.

The ``6_1_resized.odb`` that the closing stage reads was copied by hand from the resize stage's ``6_1_fill.odb``
for item 5, because the resize stage, whose recipe now keeps that copy, had already run.

The first sign-off's misses
---------------------------

Base, from item 4::

    FAIL  slack        34 of 36 items passed
            fail hold/func/fast_1p32V_m40C: -0.01038 ns (at least 0), cp_main_data[18] to
                 u_frontend.u_cp_main.input_data[18]$_DFF_PN0_/D; 1 of 13466 endpoints miss
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst fanout22628/A 3.118 ns (at most 2.507)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 384.28 ps (at most 150),
                 u_backend.u_snapshot.u_snap_0.macro_din[0]$_DFFE_PN0P_/CLK; 1 of 6592 pins over

Reduced::

    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.040504 ns (at least 0), u_engine.mac_slot[2]$_DFFE_PN0P_/Q to
                 u_engine.g_tile[0].u_tile.u_mac.w_q[11]$_DFF_PN0_/D; 1 of 13521 endpoints miss

Both also failed the crossing check, which reports the new crossing under the synchronizer's output net
(``u_sync_xpol_running.sync_out``); the configuration had named the flop.

The six slow pins are one scan-enable net driven by ``fanout22638``, a ``sg13g2_buf_1``. The slow clock edge
belongs to ``far_clock_buffer_0``, which the ECO placed at the centre of three far sinks of one tree net 0.4 pF
apart; at slow the snapshot register's pin saw 0.417 ns and the next worst clock pin of the layout 0.175 ns. The
reduced path ran through two ``buf_2`` and four ``buf_1`` fanout buffers of ``mac_slot[2]`` with 0.8 to 0.9 ns
edges, and a ``nand2b_2`` driving 214 fF to the register::

         8  119.8804    0.3863    0.4587    2.9270 ^ fanout22322/X (sg13g2_buf_2)
         8  262.1353    0.8346    0.8023    3.7293 ^ place21292/X (sg13g2_buf_2)
         8  136.7059    0.8646    0.9273    4.6566 ^ place21284/X (sg13g2_buf_1)
         ...
         2  213.9859    1.0465    0.8196    8.5508 v _139815_/Y (sg13g2_nand2b_2)
                                           -0.0405   slack (VIOLATED)

The resize stage had taken that path from -0.447 to -0.041 ns in its first round, and its second round found no
edit to make (its upsizes move cells more than 10 um, which it takes back, and it buffers only gates made in drive 1
alone).

The closing stage
-----------------

``flow/eco_close.tcl`` extracts the resized database in a session of its own and, in a second session, puts a
delay cell in front of each endpoint within 0.02 ns of a hold miss at fast that has 1.5 ns of setup slack, a
``buf_8`` in front of each register clock pin slower than 0.15 ns at slow, drive 4 on each driver of a net over the
Liberty slew limit, and on paths within 0.02 ns of a setup miss drive 4 on buffers and inverters of drive 1 or 2 and
on gates with edges over 0.5 ns (or a ``buf_8`` behind them). Only the new and changed cells are legalized and
their nets routed again. Its log lines::

    ECO close: delay cell close_hold_0 in front of u_frontend.u_cp_main.input_data\[18\]$_DFF_PN0_/D
    ECO close: delay cell close_hold_1 in front of u_engine.g_tile\[0\].u_tile.u_updater.sum_q\[13\]$_DFF_PN0_/SCD
    ECO close: clock buffer close_clock_0 in front of u_backend.u_snapshot.u_snap_0.macro_din\[0\]$_DFFE_PN0P_/CLK
    ECO close: clock buffer close_clock_1 in front of u_backend.u_snapshot.u_snap_1.macro_din\[23\]$_DFFE_PN0P_/CLK
    ECO close: fanout22638 from sg13g2_buf_1 to sg13g2_buf_4
    ECO close: 2 delay cells, 2 clock buffers, 1 slow drivers, 0 upsized and 0 heavy gates on failing paths, 9 nets routed again

    ECO close: place21281 from sg13g2_buf_1 to sg13g2_buf_4 on a failing path
    (place21282, place21283 and place21284 likewise, place21292 and fanout22322 from sg13g2_buf_2)
    ECO close: buffer close_drive_0 behind _139815_ (sg13g2_nand2b_2) on a failing path
    ECO close: 0 delay cells, 0 clock buffers, 0 slow drivers, 6 upsized and 1 heavy gates on failing paths, 9 nets routed again

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, ECO
     - base, resize
     - base, sign-off
     - reduced, ECO
     - reduced, resize
     - reduced, sign-off
   * - setup WNS at slow (ns)
     - -0.080
     - +0.077
     - +0.079 (first sign-off +0.079)
     - -0.447
     - -0.041
     - +0.079 (first sign-off -0.041)
   * - hold WNS at fast (ns)
     - -0.013
     - -0.012
     - +0.023 (first sign-off -0.010)
     - +0.040
     - +0.040
     - +0.040
   * - Liberty slew misses
     - 6
     - 6
     - 0
     - 0
     - 0
     - 0

The ECO and resize figures are the stages' own extractions; the sign-off columns are the sign-off command's. The
closing stage's own extraction read base +0.079 / +0.023 ns and reduced +0.079 / +0.040 ns, the same as sign-off.

Sign-off at 8ab5660 (item 6)::

    SIGNOFF PASS demod-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod-reduced: 30 passed; not applicable: rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1080 cycles, lengths 824 824 824 824 824 824 824 823 (both)
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words (both)
    FLOORPLAN CHECK PASSED (both)
    JOINS PASS 68355 of 68355 nets in one piece (base), 69057 of 69057 (reduced)
    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - reduced
   * - setup / hold (ns)
     - +0.079 / +0.023
     - +0.079 / +0.040
   * - ``clk_core`` skew (ns)
     - 0.495
     - 0.327
   * - cells placed, utilization
     - 68,601, 49.2 %
     - 69,293, 51.5 %
   * - power at the workload (mW), clock share
     - 86.72, 37.00
     - 87.49, 37.12
   * - static IR drop, worst rail
     - 0.144 % (1.73 mV)
     - 0.198 % (2.37 mV)
   * - wire length (m), router violations, DRC
     - 3.81, 0, 0
     - 4.00, 0, 0
   * - coverage (lines, branches), mutants (all, control)
     - 98.2 %, 96.1 %, 27 of 30, 18 of 20
     - the same

The parasitics item passes on both layouts, so the ``tool:`` row of ``signoff/pending``, which named an SRAM tie
net of release-6's reduced layout that the command's extraction read as partial, was removed. The worst hold of the
reduced layout is now a scan link (``u_sync_xpol_running.sync_stage1`` to ``scan_lockup_xpol``, +0.040 ns); the
input path that was its thinnest margin in release-6 (+0.031 ns) is no longer the worst.

Release bars and views
----------------------

With the files of ca9a890 (the flow of 8ab5660, the recorded figures and the empty pending list, in the working
tree just before that commit), on the same databases: ``signoff run --release`` on each layout (03:08 to 03:25)
and ``make views`` on both (03:08 to 03:19)::

    SIGNOFF PASS demod-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod-reduced: 31 passed; not applicable: rebuilt, levels, faults
    READBACK PASS func at slow, func at fast, shift at slow, shift at fast (both layouts)
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged
    GDS PASS build/views/reduced/demod.gds: top cell demod of 2497.28 by 1300.0 um with 8 SRAMs merged

Not run or not checked
----------------------

- No ``make signoff`` from a clean checkout of 8ab5660: the stages up to the resize stage ran at 7d1507b in this
  checkout, and 8ab5660 changes only the stages after it (and the crossing entry), so the content stamps carried
  them over. The hand copy of ``6_1_resized.odb`` stands in for a resize stage run at 8ab5660.
- The stricter antenna deck of the sign-off command's notes was not run on these GDS files.
- The closing stage's thresholds (0.02 ns, 0.15 ns, 0.5 ns, 1.5 ns) are set from this run's misses and were not
  tried on any other layout.
