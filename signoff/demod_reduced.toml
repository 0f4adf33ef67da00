# reduced outline, H = 1,300 um, W = 2,497.28 um (Floorplan, East strip)
[[goal]]
figure = "die_area_um2"
max = 3246464

# The reduced layout is the base layout's netlist placed and routed again, with the same scan chains and every pin
# on its edge in the same order.
[frozen]
start = "build/flow/results/ihp-sg13g2/demod/base/6_final.odb"
keep = ["logic", "pin_order"]
reason = "the reduced outline reuses the base outline's netlist; only buffering and sizing may differ"
