# Modes of the 1.066 GHz grade (core clock 0.938 ns): base, drop and their ECO 1.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
