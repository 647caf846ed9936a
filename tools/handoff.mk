# hand-off timing
# laypnr writes an .odb that OpenROAD cannot read, so OpenROAD takes the final DEF. It also extracts the hand-off
# parasitics, because laypnr's extraction gives 6 to 11% more net capacitance than the sign-off command's OpenROAD
# extraction, which moved the top's clock latency by 11 ps.
handoff_openroad = openroad -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# the hand-off views alone, in OpenSTA as an integrator would read them
handoff_time = sta -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_timing.tcl > $(1) 2>&1
