source flow/vdfe_top.cfg.tcl

# clock tree
# a delay buffer ahead of the register tree also unloads the trunk's root net, which brings the partition pins about
# 20 ps earlier, so each buffer moves the gap by about 44 ps either way. At 1.000 ns the gap ran -26.4, +17.5, -10.3,
# +13.9 and so on to the limit of twelve buffers, with T at 351 ps; a window of 12 ps either way stops at -10.3.
set trunk_delay_tolerance 12
