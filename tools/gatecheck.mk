# gate-level simulation
# the simulator starts every net and register unknown and leaves the cells' timing out
gate_simulate = poppy sim --top $(1) -nospecify --threads $(THREADS) $(2)
