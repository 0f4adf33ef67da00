reduced-1: the reduced outline, placed, routed and repaired from the base netlist
=================================================================================

Reduced outline (H = 1,300 um, W = 2,497.28 um, ``DIE_STRIP`` = 102.72 um), 8 threads from placement on (an
earlier start at 4 threads gave the same global placement and design repair, to the same database checksums).
Flow of commit 7919f19 with the clock tree change of 9a12c68 and the ECO of 4fc23ea. The floorplan, placement
and the first ECO attempt ran before the commits that carry them were made.

Netlist and pins
----------------

The variant copies the base layout's synthesized netlist, and its placement takes the base layout's scan chains
from ``scan_chains.txt`` (``DEMOD_SCAN_ORDER``): the chain file that the reduced stitching wrote equals the base
file. The floorplan check passed on the placed database: 64,767 cells fill 54.10 % of the reduced free area
(50.31 % of the base one), and the removed strip of 102.72 um lies within a site of the 102.65 um that the rows'
free area gives. The pin tables of the two floorplans
(``make compare-pins PIN_STAGE=2_floorplan``) gave::

    FIGURE pins_compared 183
    FIGURE pins_east 25
    PIN COMPARISON PASSED: 158 pins off the east edge in place, 25 east pins in order

and the same on the two final databases after the ECO (``make compare-pins``). The comparison failed on a copy
with one north pin moved by a track (``make test-compare-pins``)::

    PIN FAIL cfg_in_data[0] moved from 1611.840 1299.640 to 1612.320 1299.640

Placement and clock tree
------------------------

Setup repair after placement left one endpoint at -0.79 ns: a sequencer gate drives 1.5 mm of wire to
``u_sequencer.skip[30]``, whose register the placer put beside the co-polar diversity branch, 0.9 mm east and
0.7 mm south of the gate::

     1    0.106    1.896    1.564    6.794 v _161755_/Y (sg13g2_nand4_1)
     1    0.169    0.057    0.185    7.543 v place16034/X (sg13g2_buf_16)

The clock tree's setup repair then strung 46 single-load ``rebuffer`` cells along sequencer paths (one path ran
through 30 ``sg13g2_buf_1`` in a row), and setup after the tree was -1.40 ns (TNS -81 ns). Global routing had no
overflow (42 % of the resources used), and detailed routing and its antenna round ended without violations.

ECO
---

The first ECO attempt stopped when it removed the rebuffer chains with incremental global routing open::

    ECO: 46 buffers in rebuffer chains of four or more
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage now routes every net again from global routing. The second attempt removed the chains, cut 74 long
clock wires (128 buffers), repaired 379 slew and 70 capacitance violations (222 buffers, 201 cells resized),
brought setup from -0.748 ns on 504 endpoints to -0.364 ns on 104 (within its 0.05 ns margin, sequencer registers
last), and hold from -0.451 ns on 432 endpoints to +0.05 ns with 300 hold buffers. Detailed routing of every net
then went 9,642, 3,983, 3,713, 129, 23, 22, 22, 0 violations, and the first antenna round's reroute 2,414, 367,
306, 5, 0.

Two more antenna rounds (117 nets, then 3) ended without violations, and the stage wrote its database. Its own
figures, from its extraction before the repair and again after routing, show that the round made timing worse::

    ECO results                        before        after
    setup WNS slow (ns)                -1.866       -2.295
    setup TNS slow (ns)              -303.301    -1153.118
    hold WNS fast (ns)                 -0.074       -0.404
    hold TNS fast (ns)                 -0.413      -46.513
    max slew violations                    25           12
    max capacitance violations             54           33
    max fanout violations                   5           11

The repair was computed on the wires of the first routing and on placement estimates for the nets it changed, and
``repair_clock_nets`` delayed the clock sinks behind the wires it cut. Every net was then routed again, so neither
held. The base layout shows the same effect in its clock skew (route-5).

The reduced layout has not been signed off, and no pending rows are written for it. Besides the ECO's own damage,
part of its setup miss comes from the placement of sequencer registers next to the branches they serve, which no
repair on the routed database moves.

.. image:: reduced-1.png
   :width: 900
