# repair targets of the B0 stepping
# the top's paths are timed flat as they are alone, so its hold margin covers only the repair's own wires
set slew_margin 5
set eco_hold_margin 3

# hold cells
# A0 left 4,189 hold buffers at the top, 10.4% of its cell area against the 8% that B0 allows. Each becomes the
# kit's smallest delay cell (0.058 um2 against 0.073 for BUFx2 and 0.102 for BUFx4), which the dont-use list bars
# from repair with the platform's other weak cells but which serves here, since every hold cell drives one short net.
# On a light load it is faster than BUFx4, so it stays only where every end through it keeps 8 ps of hold, because
# sign-off reads such ends up to 2 ps lower than the flow; the level's worst end then stays A0's.
set eco_delay_cell HB1xp67_ASAP7_75t_L
set eco_delay_margin 8
