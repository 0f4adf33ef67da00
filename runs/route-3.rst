route-3: first full pass of the trial netlist, stopped in detailed routing
=========================================================================

RTL and flow of commit 5d950f2 (the place-5 netlist, H = 1,270 um), 8 threads: placement 12 min 43 s, then the clock
tree and the global routing stage (pin access, global route, antenna repair). Detailed routing was stopped by hand
after 1 h 47 min in its 13th iteration with 22 violations. No 5_route.odb was written, so this pass has no
GDS and no sign-off run.

Clock tree
----------

After the tree, the post-tree repair and detailed placement, setup at the slow corner was -0.551 ns and hold at the
fast corner +0.03 ns::

    clock     corner   sinks  min (ns) mean (ns)  max (ns) skew (ns)
    clk_core  slow      6243     1.933     2.124     2.730     0.797
    clk_core  fast      6243     0.927     1.025     1.576     0.649
    clk_xpol  slow       203     1.151     1.288     1.523     0.373

The SRAM clock pins arrived 0.30 to 0.60 ns ahead of the registers' mean at the slow corner. The worst setup path
was new: the engine's single ``add_adapt`` flop reached every updater's final carry chain through a buffer tree
(0.6 ns) and an AND gate in front of the 16-bit add::

    u_engine.add_adapt$_DFF_PN0_/Q                         2.573   (clock arrival 2.064)
    rebuffer23848/X ... place16639/X                       9.119
    u_engine.g_tile[0].u_tile.u_updater.result[5] D        9.498   slack -0.551

This path took the updater's adapt gating one stage earlier in place-6. The path showed only after the tree,
because of the flop's fanout and the 0.17 ns of skew between its leaf and the updater's.

Global route
------------

At Metal2 0.5, Metal3 0.4 and 0.1 above, global routing ended without overflow, but Metal4 and Metal5 were barely
used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          233086        132215           56.72%             0 /  0 /  0
    Metal3          340902        196373           57.60%             0 /  0 /  0
    Metal4          419948         95348           22.70%             0 /  0 /  0
    Metal5          470932         99054           21.03%             0 /  0 /  0

A global route of the same clock tree database at the placement's reserves (Metal2 0.65, Metal3 0.5, 0.15 above),
run apart in 1 min 38 s, also ended without overflow, with Metal2 at 61.8 %, Metal3 at 62.2 %, Metal4 at 31.7 % and
Metal5 at 29.4 %. Those reserves are the flow's from route-4 on.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 8
     - 9 to 12
   * - violations
     - 22,482
     - 9,390
     - 8,957
     - 326
     - 83
     - 50, 43, 41, 41
     - 25, 25, 22, 22

The first iteration took 15 min and the later ones up to 11 min each. The remaining violations were Metal2
spacing and shorts in a few clusters, the largest around the leaf net of one tap clock gate in tile 0, which carries
the tree's non-default rule::

    violation type: Metal Spacing
        srcs: net:u_engine.g_tile\[0\].u_tile.g_tap\[4\].value\[13\] net:clknet_0_u_engine.g_tile\[0\].u_tile.g_tap\[3\].gated_clk
        bbox = (987.4600, 776.4800) - (987.7400, 776.9350) on Layer Metal2

Late iterations gained little for their time, so detailed routing is capped at ten iterations from route-4 on.

.. image:: route-3.png
   :width: 900

The picture shows the global-routed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - setup after the tree (ns)
     - -1.67
     - -0.551
   * - hold at the fast corner (ns)
     - 0.05
     - 0.03
   * - global route overflow
     - 0
     - 0
   * - antenna violations on the global routes, before and after repair
     - 223, 0
     - 216, 0
   * - detailed routing
     - 20,254 after iteration 0, not finished
     - 22 after iteration 12, stopped
