eco-resize-1: a post-route resizing round on release-2's base layout, routed incrementally
===========================================================================================

release-2's base layout misses setup by 0.059 ns on 4 endpoints of tile 0's tap updater, all from
``carry_q[0]``, whose paths run through drive-1 gates. This trial resized the cells of the failing paths on a copy
of that final database and routed only their nets again, outside the flow, with ``scripts/eco_resize_trial.tcl`` at
commit 99fb31d and 14 threads (ORFS ``run`` target, ``FLOW_VARIANT=resize``). That script has since become the
flow's resize stage (``flow/eco_resize.tcl``, release-3) and is no longer in ``scripts/``::

    ECO_OUT=... ECO_SPEFS="signoff_base/parasitics/slow_1p08V_125C.spef signoff_base/parasitics/fast_1p32V_m40C.spef"

The round reads sign-off's own SPEF files instead of extracting, because an extraction in the session reorders the
wires that the router then misreads (eco-incremental-1). Every drive-1 cell with an output on a failing path took
the drive-2 cell of its family (``replace_cell``): 47 cells, ``carry_q[0]`` (``sg13g2_sdfrbpq_1`` to ``_2``) and
46 gates and buffers. Only the resized cells were legalized, the other cells being locked, and the wires of the 81
nets on resized or moved cells were removed. Incremental global routing and ``detailed_route -droute_end_iter 10``
followed, with the old guides kept.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS at slow (ns)
     - hold WNS at fast (ns)
   * - release-2 final database, sign-off's SPEF
     - -0.059 / -0.081
     - +0.098
   * - after resizing, old parasitics
     - +0.033 / 0
     - +0.098
   * - after routing, new extraction (scaled as sign-off scales it)
     - +0.035 / 0
     - +0.098

Detailed routing took 11.3 minutes (78 CPU minutes), with 241, 139, 134 and then 0 violations, and left no antenna
violation::

    [INFO DRT-0199]   Number of violations = 0.
    ECO resize: 0 router violations, 0 antenna violations

Unlike eco-incremental-1, no marker appeared on the untouched clock nets, and the round reached zero. Its two
differences from that trial are that no extraction ran before the router and that the old guides were kept.

The first run of the script stopped after writing the routed database, on ``write_spef -corner``, which this
OpenROAD does not take; the timing at the end was read in a second session on the written database with the same
extraction steps, which the script now contains.

Not run or not checked
----------------------

- The routed copy has had no sign-off run: no DRC, LVS, electrical, parasitics or power check, and no GDS.
- Only setup at slow and hold at fast were read, in the flow's own timing with its extraction.
- The round is not a flow stage yet, and the reduced layout was not tried.
