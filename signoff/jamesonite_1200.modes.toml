# Modes of the 1.2 GHz grade of the drop (core clock 0.833 ns). Its constraints
# are made by scripts/grade_sdc.py from the 1.066 GHz grade's.

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]
