# gate-level simulation
# the simulator starts every net and register unknown and leaves the cells' timing out
gate_simulate = poppy sim --top $(1) -nospecify --threads $(THREADS) $(2)

# simulation of the RTL and testbench, compiled and run in one call; the caller adds the top and the files
rtl_simulator = poppy sim --threads 1
