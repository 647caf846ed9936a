# repair targets of the B1 stepping, as for B0
set slew_margin 5
set eco_setup_margin 0
set eco_hold_margin 3
