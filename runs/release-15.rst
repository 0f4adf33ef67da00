release-15: both outlines of the backlog discard with the closing stage's clock step
=====================================================================================

This run gives the layouts of the backlog discard the closing stage of commit 5bb2a02. That stage delays the clock of
a failing register that is clocked well before its launching register, counting each ``sg13g2_buf_1`` at the
delays measured in release-14's reduced outline, and it routes again the base outline's net ``_089067_``, which
kept a 5 nm Metal2 jog from the resize stage that sign-off had read as an M2.b notch.

The run was ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of f413e78, which differs from
5bb2a02 only in ``signoff/pending``. Its build folder began as a copy of release-14's flow results. The content
stamps found every stage up to the resize stage up to date, because their inputs are equal at a796e88 and
f413e78, so those databases are release-14's, which were built from an empty build folder in a fresh clone. The
closing stage, the GDS and the sign-off ran in this checkout. The closing stage first ran at 5bb2a02 in a clone of
its own (from 01:40 UTC on 2026-12-25), and its sign-off was stopped at 02:29 when the slack check found nothing
failing under the two setup rows of ``signoff/pending``. Those rows and the Metal2 row were then removed (f413e78),
and ``make signoff`` ran again from 02:30 on the same build folder. It found the GDS up to date and ran the
sign-off command and the project's checks.

Result
------

Both outlines pass sign-off, and ``make signoff`` ended with exit status 0 at 03:44::

    PASS  slack        36 of 36 items passed  (both)
    PASS  drc          3 of 3 items passed, 3866 s  (base), 3673 s  (reduced)
    SIGNOFF PASS demod-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod-reduced: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SCAN PASS 8 chains flushed in 1099 cycles, lengths 843 843 842 842 842 842 842 842 (both)
    XPROP PASS 500 cycles after reset with no unknown output, 29 soft symbols, 7 response words (both)
    FLOORPLAN CHECK PASSED (both)
    JOINS PASS 72775 of 72775 nets in one piece (base), 73062 of 73062 (reduced)
    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order
    pin comparison failed the moved pin as expected

The lock item is not applicable because the clone has no locked limits beside it. The base configuration freezes
nothing, and the reduced outline's frozen check passes. The sign-off command's figures (``report.json`` of each
run, 14 of them also in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup at slow, ``func`` (ns)
     - +0.018
     - +0.027
   * - hold at fast (ns)
     - +0.019
     - +0.042
   * - ``clk_core`` skew (ns)
     - 0.306
     - 0.367
   * - placed cells
     - 73,202
     - 73,256
   * - utilization (%)
     - 50.7
     - 52.8
   * - DRC violations
     - 0
     - 0
   * - static IR drop, VDD / VSS (%)
     - 0.14 / 0.19
     - 0.17 / 0.22
   * - power at the sign-off workload (mW)
     - 87.9 (clock network 37.5)
     - 88.6 (clock network 37.0)

.. list-table::
   :header-rows: 1

   * - setup at slow (ns)
     - base
     - reduced
   * - resize stage (release-14's database)
     - -0.001
     - -0.286
   * - closing stage of a796e88 (release-14)
     - -0.039
     - -0.149
   * - closing stage of 5bb2a02, flow extraction
     - +0.018
     - +0.027
   * - sign-off
     - +0.018
     - +0.027

The closing stage reproduced the figures of its trial on copies of release-14's resize databases at the same
thread count, to the last digit. In the reduced outline it gave 32 registers 42 clock buffers (10 of them two),
upsized 58 buffers and inverters, gave 19 gates with slow edges a drive-4 cell or a ``buf_8`` behind them, gave 4 registers drive 2, and
routed 219 nets again. In the base outline it gave ``full_held[10]`` one clock buffer, put two delay cells in front
of scan inputs under 0.02 ns of hold, upsized one buffer and routed 9 nets again, ``_089067_`` among them, whose new
wire lies on the track grid.

Release
-------

``make release-level`` ran for both outlines side by side in the same checkout from 03:44, after ``make signoff``
(``signoff run --record`` on the recorded checks, then ``signoff run --release``). The record it wrote equals the
one of ``make signoff``. In release mode the sign-off command leaves out the kit's extra DRC rules and density,
which ``make signoff`` had run and passed::

    SIGNOFF PASS demod-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS demod-reduced: 30 passed; not applicable: lock, rebuilt, levels, faults

``make views`` ran beside it from 03:45 to 04:20 and wrote and read back every view of both layouts::

    LEF PASS 2600.00 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2535000.0 um2  (base)
    LEF PASS 2497.28 by 1300.00 um, Metal1 to Metal5 obstructed over the L of 2401464.0 um2  (reduced)
    PINS PASS 183 pins of the pin table agree with the abstract's 183 signal pins  (both)
    READBACK PASS func at slow, func at fast, shift at slow, shift at fast  (both)
    GDS PASS build/views/base/demod.gds: top cell demod of 2600.0 by 1300.0 um with 8 SRAMs merged
    GDS PASS build/views/reduced/demod.gds: top cell demod of 2497.28 by 1300.0 um with 8 SRAMs merged

The integration notes take their clock, port, drop, power and model figures from this run.

Antennas
--------

The stricter copy of the kit's antenna deck given in the sign-off command's help on closing (section
ihp-sg13g2), which gives no credit to a diode that only a higher metal joins, was run with KLayout on both final
GDS files. It found no violation in either layout (31 antenna rules, 02:31 to 03:07 UTC).

Not done
--------

No ``make signoff`` at f413e78 has rebuilt every stage in its own checkout. The stages from synthesis to the
resize stage were taken by their content stamps from release-14's run, which built them from an empty build folder
at a796e88 with the same inputs, at 7 threads; the closing stage onward ran here at 4 threads, the count at which
its trial ran. The closing stage's clock-step buffer counts rest on delays measured in one layout (release-14's
reduced outline), and its list of nets to route again names one net of the base outline.
