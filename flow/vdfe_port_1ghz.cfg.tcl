source flow/vdfe_port.cfg.tcl

# floorplan
# the grade keeps A0's core as built rather than sizing one from its own synthesis
set core_size {139.752 70.200}

# repair after the tree
# at 1.000 ns setup repair after the tree rebuffered nets that the design repair had met, and left five pins up to
# 6 ps over the 100 ps slew limit, among them the scan enable of the lanes' candidate registers
set limits_after_setup_repair 1

# cells
# SLVT leaks about ten times as much as LVT at TT, and the top's IR drop bounds its share before the 28% limit does,
# so synthesis maps to LVT and timing repair alone may take SLVT, by slack, on the paths that need it
set dont_use_cells [concat $dont_use_cells {*_ASAP7_75t_SL}]
set timing_repair_cells {*_ASAP7_75t_SL}
