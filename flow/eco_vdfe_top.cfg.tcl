# repair targets of the B0 stepping
# the top's paths are timed flat as they are alone, so its hold margin covers only the repair's own wires
set slew_margin 5
set eco_hold_margin 3

# hold cells
# the A0 top's hold repair takes the kit's delay cells itself, so the ECO changes no hold cell to another
set eco_delay_cell {}
