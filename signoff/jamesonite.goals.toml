# Area and power of the routed base: release-1.2's 8,318.1 um2 and 88.2 mW,
# plus the spares' budget of 2% of cell area and 0.5 mW

[[goal]]
figure = "cell_area_um2"
max = 8484.4

[[goal]]
figure = "power_mw"
max = 88.7
