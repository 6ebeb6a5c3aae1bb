# Area and power of the routed drop: release-1.2's 8,788.5 um2 and 90.4 mW,
# plus the spares' budget of 2% of cell area and 0.5 mW

[[goal]]
figure = "cell_area_um2"
max = 8964.2

[[goal]]
figure = "power_mw"
max = 90.9
