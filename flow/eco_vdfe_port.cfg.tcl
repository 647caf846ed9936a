# repair targets of the B0 stepping
# flat timing reads hold inside the partition 4 to 6 ps worse than the partition alone, and the repair's own wires
# cost up to 2 ps more once extracted, so hold is repaired to 8 ps over the 10 ps uncertainty
set slew_margin 5
set eco_hold_margin 8
set eco_delay_cell {}
