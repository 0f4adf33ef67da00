place-7: a 200 um column beside the south stack, judged at global routing
=========================================================================

Frozen RTL, H = 1,300 um, flow of route-4 with the south stack moved east so that the column between the notch
edge and the stack is 200 um wide instead of 40 um (``outline::south_column``), 4 threads. The run was taken through
the clock tree and global routing only, to judge the change against route-4 before the next full run.

64,461 cells were placed with 942,051 um2, 50.13 % of the free area, and the floorplan check passed. Placed WNS was
-0.559 ns (TNS -45.5 ns), with the sequencer's margin registers and recovery checks of the placer-buffered reset
worst. After the clock tree and its repair, setup was -0.008 ns at the slow corner and hold +0.05 ns, and the skew
of ``clk_core`` fell from 0.673 to 0.585 ns at the slow corner.

Both global-routed databases were timed in the same script, which routes globally again at the flow's reserves and
takes the parasitics from the global routes (which read setup about 0.6 ns worse than extraction after routing):

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (40 um column)
     - place-7 (200 um column)
   * - WNS at global routing (ns)
     - -1.548
     - -0.523
   * - TNS at global routing (ns)
     - -215.4
     - -54.9
   * - failing endpoints
     - 509
     - 325
   * - worst group
     - tap registers of tile 0, loaded from the snapshot controller in the column
     - sequencer margins and the detector's sum, by logic depth
   * - Metal5 usage
     - 27.5 %
     - 22.2 %
   * - global route wire (um)
     - 5,312,232
     - 5,078,138

Both routed globally without overflow. The snapshot and co-polar buffer paths left the worst list, and Metal5,
which carried the detours over the south stack, lost a fifth of its load. The change is kept for the next full run.
It was not taken through detailed routing or sign-off in this run.

.. image:: place-7.png
   :width: 900
