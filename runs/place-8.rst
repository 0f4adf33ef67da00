place-8: setup repair after placement, scan enable held in the clock tree's setup repair
===================================================================================

Frozen RTL, base outline (H = 1,300 um), 8 threads, commit 7919f19 with the clock tree change below. The run
continues as route-5.

Placement
---------

The placed netlist of place-7 missed setup by 0.557 ns (TNS -39.5 ns, 174 endpoints). Its worst paths were not
deep. The sequencer's margin registers were reached through fanout buffers of the smallest size, for example::

     8    0.113    0.710    0.716    1.234 ^ fanout22052/X (sg13g2_buf_1)
     8    0.059    0.379    0.358    6.669 ^ fanout22039/X (sg13g2_buf_1)

and the recovery checks of the core reset ran through a chain of 16 ``sg13g2_buf_1`` that the fanout repair had
strung along the reset net. The flow ran no timing repair between the placement's design repair and the clock
tree. ``flow/place_repair.tcl`` now runs ``repair_timing -setup`` there, with ideal clocks and the placement's
parasitic estimates. It took 16 s on place-7's database and, in this run, removed 1 buffer, inserted 9, resized 7
cells and swapped the pins of 5.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - place-7
     - place-8
   * - WNS (ns)
     - -0.559
     - -0.029 (recovery of the detector's registers)
   * - TNS (ns)
     - -45.5
     - -0.395
   * - worst data path (ns)
     - -0.557, ``u_sequencer.full_held``
     - -0.006, ``u_port.cfg_out_data``
   * - placed cells
     - 64,461
     - 64,477
   * - cell area (um2), utilization of the free area
     - 942,051, 50.13 %
     - 942,245, 50.14 %

Clock tree
----------

The clock tree stage releases the case analysis on ``scan_en`` so that its net of about 5,800 loads is buffered and
hold repair covers the chain links. Setup repair then ran at the functional period with the scan enable free: it
found 4,615 failing endpoints, nearly all of them scan enable pins behind the new buffer chain, and worked only on
the worst one (``TNS_END_PERCENT = 0``). Timing the same database with ``scan_en`` held low gave WNS 0.00 and TNS
0.00. ``flow/cts.tcl`` now repairs setup with ``scan_en`` held low and hold with it released, and the full setup
repair is back (102 endpoints, 4 buffers, 10 resized cells). After the tree, setup was +0.008 ns at the slow corner
and hold +0.05 ns at both corners; skew of ``clk_core`` was 0.596 ns at the slow corner (6,287 sinks, insertion
delay 1.951 to 2.547 ns).

.. image:: place-8.png
   :width: 900
