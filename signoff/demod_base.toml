# base outline, H = 1,300 um, W = 2,600 um (Floorplan, Outline)
[[goal]]
figure = "die_area_um2"
max = 3380000
