# Area and power of the routed 1.2 GHz grade of the drop. Cell area: release
# 1.3's drop (8,844.6 um2) plus 10%. Power: release 1.3's drop (90.39 mW)
# scaled by the clock ratio 0.938 / 0.833 to 101.8 mW, plus 5% for the
# grade's larger and faster cells.

[[goal]]
figure = "cell_area_um2"
max = 9729.1

[[goal]]
figure = "power_mw"
max = 107.0
