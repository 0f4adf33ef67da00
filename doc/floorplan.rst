Quillota-DEMOD floorplan
========================

The block is an L whose bounding box is twice as wide as it is tall, with the south-west quarter removed for the
front end's decimation filters. The die is drawn as a rectilinear polygon, which the floorplan tools accept, so the
notch has no rows. Placement blockages and routing obstructions on every layer cover the notch as well, so that no
cell, wire or supply shape enters it. The origin is the lower left corner of the bounding box.

Outline
-------

Utilization is the standard-cell area as placed, without fill and decap cells, over the free area, which is the L
core less the macro footprints. The target is 50 %.

The eight SRAMs cover 587,022 um2 (four 702.83 by 136.97 um two-port macros and four 784.48 by 64.36 um single-port
macros). The core is inset from the die by 7.68 um (16 sites) in x and 7.56 um (two rows) in y, so the L core is

    L(H) = (2H - 15.36) (H - 15.12) - H\ :sup:`2` / 2

and the height follows from L(H) - 587,022 um2 = 2 A, where A is the placed cell area.

The plan's estimate of A = 0.61 mm2 gave H = 1,100 um. The first placement of the full RTL at that height placed
63,119 cells with A = 882,032 um2, which is 75.0 % of its free area of 1,175,676 um2. Solved for A = 882,032 um2,
the equation gave H = 1,267 um, which was rounded to H = 1,270 um. Pipelining the long paths then raised the cell
area by 7 %. At RTL freeze the placement of the frozen RTL at H = 1,270 um (place-6) placed 64,744 cells with
A = 945,360 um2, 53.57 % of its free area. Solved for that area the equation gives H = 1,300.5 um, so the base
outline is H = 1,300 um and W = 2,600 um, with a free area of 1,888,930 um2 and 50.0 % utilization for the same
cells. H is a flow setting (``DIE_HEIGHT``) and W follows it as 2H. The floorplan check holds utilization to 50 %
within 4 points, so a later change of the cell area shows there first. The holding queues and frame sequencer rules
of the fade mend raised the placed cell area from 996,109 um2 (53.01 %, commit 6d32f0e) to 1,030,576 um2 (54.84 %,
commit 46d9420), outside the window. The outline is frozen, so the miss stands in ``signoff/pending``, where the check
reads it and reports it as open rather than failed.

Macro stacks
------------

The SRAMs stand in two stacks of four, each made of two facing pairs. The signal pins of every macro lie on the
bottom edge of its LEF view. R0 keeps that edge at the bottom and MX turns it to the top, so the upper macro of a
pair is placed R0 and the lower one MX, and both pin edges face the 80 um channel between them. The two pairs stand
back to back with a 10 um gap.

The macros block Metal1 to Metal4, so every signal net of a pair leaves its channel lengthwise on Metal3 and
Metal5, and the west ends of the west stack's channels lead nowhere. A snapshot pair has 179 signal nets and a
buffer pair 142. At the placement's routing reserves (Metal3 0.5, Metal5 0.15, less the Metal5 stripes) a channel
carries about 3.1 routes per micron of its width, so 80 um takes about 245 nets through one end, where 50 um took
about 150.

A stack is 2 x 136.97 + 2 x 64.36 + 2 x 80 + 10 = 572.66 um tall. It is centred in its quarter of H/2 with its top
on a row boundary, which leaves about 38 um at each end at H = 1,300 um. The floorplan stops if less than a halo
and a row (8.78 um) would remain, which happens below H = 1,181 um.

Only Metal5 crosses the macros, and it runs east to west, so a net from a channel of the south stack to the north
half of the block rises either in the column between the notch edge and the stack or beyond the stack's east end.
With a 40 um column most of the channels' nets went round the east end, about 2 mm each (route-4). The column is
therefore 200 um wide, which at the routing reserves gives about 500 vertical tracks on Metal2 and Metal4 for the
channels' 321 signal nets and the co-polar diversity pins. It is measured from x = H, the notch edge of the base
outline, so the reduced outline leaves the macros where they are. The coordinates below are for H = 1,300 um.

.. list-table::
   :header-rows: 1

   * - stack
     - west edge (um)
     - from the top
     - channel contents
   * - west, north-west quarter
     - 39.84
     - ``u_align_xp_main`` (R0), ``u_align_xp_div`` (MX), ``u_snap_0`` (R0), ``u_snap_1`` (MX)
     - ``clk_xpol`` write logic, pointers and read registers, then the snapshot registers of branches 0 and 1
   * - south, south-east quarter
     - 1,500.00
     - ``u_align_cp_main`` (R0), ``u_align_cp_div`` (MX), ``u_snap_2`` (R0), ``u_snap_3`` (MX)
     - co-polar write and read logic, then the snapshot registers of branches 2 and 3

Every macro has a 5 um hard placement halo. Each channel carries a soft placement blockage between the halos, so
the placer keeps unrelated logic out of it and the channel mouths stay open for routing. The strips between a stack
and the core's edge (above and below the west stack, below the south stack) carry hard placement blockages over
the stack's width, because a cell there could reach the rest of the block only along the strip. The macros are
placed by query of master and instance name, fixed, and their coordinates are on the 0.48 um site grid in x and on
the manufacturing grid in y.

The flops at the SRAM pins are left to the placer. Global placement measures a net straight across a macro, so
many of them are placed beyond the macro (about 300 SRAM pins had their nearest cell more than 100 um away in
place-8) and their nets run round the macro's end. The floorplan can hold every flop wired to a macro's signal pins
on the nearest free sites in front of the mean of those pins, two rows into the channel beyond the tie cells,
through global placement (``flow/held_cells.tcl``, run when the flow setting ``DEMOD_HOLD_SRAM_FLOPS`` is 1). Held
there in eco-4, the flops moved each detour from the SRAM side of the net to the logic side, where the placement
estimates do not see it either: setup at sign-off was -1.648 ns, against -0.026 ns for eco-3 with the flops left
to the placer. In reduced-3 the held flops crowded the channel mouths beside the south stack until global routing
overflowed. The setting is therefore 0. Gates on those nets were never held, because holding them as well pulled
the read logic's address paths apart (setup repair started at -3.40 ns in place-9). The sequencer's registers were
also held in one trial, around the point halfway between the two stacks' alignment buffers, but setup repair then
started at -2.67 ns on the sequencer (place-9), against -0.59 ns when they were left to the placer.

Of the 2,728 connected SRAM pins, 2,008 are tied off: the BIST ports, the byte masks and delay selects, the unused
inputs of each two-port macro and the upper data bits of the snapshot macros. The floorplan's fanout repair gives
each its own tie cell, which the soft blockage pushed out to the channel ends, so that the tie nets filled the
channel mouths. The floorplan therefore connects up to eight neighbouring pins of one level, all within 50 um, to
one tie cell (the library's fanout limit is 8) and fixes that cell in the first row beyond the macro's halo. This
gives 312 tie cells, whose nets stay beside their pins.

East strip
----------

The reduced outline removes a strip of width s along the whole east edge. The strip is 7 % of the base free area,
s = 0.07 x free area / core height, which is 0.07 x 1,888,930 / 1,284.88 = 102.91 um at H = 1,300 um. It is rounded
down to the 0.48 um site, s = 102.72 um (``DIE_STRIP``), so the reduced die is 2,497.28 by 1,300 um and the same
cells fill about 54 % of its free area. The floorplan check takes the free area from the rows as placed, which gives
s = 102.65 um, and allows one site of difference. No macro lies in the strip, and no north pin lies east of x = W - s - 50 um.

The reduced layout is built from the base layout's synthesized netlist and takes the base layout's scan chains in
the same order (``DEMOD_SCAN_ORDER``), so that only buffering and sizing differ between the two. The notch and both
macro stacks are measured from x = H and keep their coordinates, and the power grid keeps its stripes, less those in
the strip. ``make compare-pins`` compares the pin tables of the two final layouts and fails if a pin off the east
edge has moved, or if an east pin has changed its y or its place in the order.

The reduced layout places the same cells on 8.5 % less white space. Its global placer, with nothing to stop it,
filled the column between the notch and the south stack (x = H to the stack's halo, up to the notch's top) to 68 %
with the whole tap bank of tile 0, away from its MAC unit, and the tap nets that then crossed the column northwards
overflowed global routing at the stack's west end (76 overflowing tiles at the base reserves in release-1, 3 mm
detours at lower reserves in release-2). In the reduced layout global placement therefore sees that column at 40 %
density, as a soft blockage with a density limit (``flow/column_density.tcl``), which only global placement reads.
The column then keeps the co-polar input logic and SRAM pin logic that belong there, at 25 % as placed, the tap bank
sits beside its MAC unit, and the layout routes at the base layout's reserves (release-3).

Pins
----

North pins and pins on the notch's north edge are on Metal4. East pins and pins on the notch's east edge are on
Metal3. All 183 pins are placed by query of their port names and fixed. Each pin is 0.72 um long and lies wholly
inside the die with its outer end on the edge. The positions are computed from the base outline (W = 2H), so that
the reduced outline gives every pin off the east edge the same coordinates, and the east pins keep their y.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - notch north (y = H/2)
     - ``cp_main_valid``, ``cp_main_data``
     - ending 20 um west of the inner corner, within 150 um of it
   * - notch east (x = W/2)
     - ``clk_core``, ``rst_core_n``
     - 10 um south of the inner corner
   * - notch east (x = W/2)
     - ``cp_div_valid``, ``cp_div_data``
     - centred on the co-polar channel's mouth
   * - north (y = H)
     - ``clk_xpol``, ``rst_xpol_n``, ``xp_main_*``, ``xp_div_*``
     - ending 15 um west of x = W/2, east of x = 865 um
   * - north (y = H)
     - ``scan_*``, ``cfg_*``, ``steer_word``
     - from 20 um east of x = W/2 to x = W - s - 50 um
   * - east (x = W)
     - ``soft_valid``, ``soft_data``
     - centred on y = H/2

Power grid
----------

Standard-cell rails are on Metal1. Metal5 carries horizontal stripes 1.6 um wide at a 30 um pitch over the whole
core, and TopMetal1 carries the block's supply pins, stripes 3.6 um wide that run north to south at a 60 um pitch.
The rails run parallel to the Metal5 stripes and never cross them, and pdngen joins a rail only to the next strap
layer of its grid, so Metal4 stripes 1.6 um wide under the TopMetal1 stripes take the rails up to Metal5. Over each
SRAM, Metal5 stripes 1.6 um wide at a 16 um pitch cross the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on
Metal4 and join the TopMetal1 stripes. ``VDDARRAY!`` is tied to VDD. Nothing is drawn on TopMetal2. Every supply net
is checked to be one piece, SRAM pins included, once the grid is built and again after placement.

The chip feeds the block from TopMetal2 straps, which are assumed to run east to west in VDD and VSS pairs every
150 um, VDD 70 um and VSS 80 um above each multiple of 150 um. Sign-off takes the crossings of these straps with
the TopMetal1 stripes as the feed points of its static drop analysis.

Scan chains
-----------

The scan flops are stitched into eight chains after global placement, so that each link joins neighbours. The flops
are ordered along bands ten rows tall, from the north edge down and alternately west to east and east to west, and
the order is cut into eight chains whose lengths differ by one flop at most. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and every scan enable is on ``scan_en``.

Chain 0 begins with the ``clk_xpol`` flops, ordered the same way, and passes to its ``clk_core`` flops through one
lockup latch (``sg13g2_dllrq_1``, reset tied inactive) that is open while ``clk_xpol`` is low. No chain ends on the
first stage of a synchronizer, whose output would then also drive a port. The order of every chain is written to
the build folder for the flush test.

Clock tree
----------

Each clock has its own tree, built from its pin with leaf clusters of at most eight sinks because the kit's Liberty
limits every fanout to 8. The ``clk_xpol`` tree stays in the north-west quarter with its sinks.

The SRAM clock pins are taken off the clock nets before the trees are built, so that the tree builder does not
balance them with the registers. Afterwards each pin gets two buffers of its own, one beside the tree buffer whose
slow-corner arrival, plus about 0.3 ns for the two buffers and their wire, is nearest to 1.0 ns before the mean
arrival at the registers of its clock, and one 8 um in front of the pin. The early clock scales with the corner and
is about half as large at the fast corner.

The offset follows from the SRAM's Liberty views. A data input must hold 1.05 ns after the clock at the slow corner
and 0.41 ns at the fast one, and a read takes 5.15 ns (single-port) to 5.57 ns (two-port) at the slow corner. With the SRAM clock 1.0 ns early, the
registers' clock-to-output delay covers the hold time at both corners, and the read path gains 1.0 ns. The inputs'
setup, a flop and a short wire in the channel, keeps several nanoseconds of slack. With 0.5 ns (eco-2, reduced-2)
the SRAM data inputs needed most of the ECO's hold buffers, and reduced-2 still missed hold there by 0.033 ns. The
tap is chosen with a fixed 0.3 ns for the two buffers and a distance weight, which gave leads of about 0.6 to 1.08 ns
after the tree in eco-4 and reduced-3 rather than 1.0 ns (design review of the closure changes). The ``clk_xpol``
registers' mean arrival is about 1.4 ns at slow after the tree, and its two SRAM write clocks lead by 0.63 to 0.76 ns.
