# flat timing of both levels
# laypnr times the linked hierarchy with every copy's parasitics in well under a minute, where the timer alone
# takes several; the script keeps to plain timing commands, so either can run it
flat_time = laypnr -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $(1) 2>&1
