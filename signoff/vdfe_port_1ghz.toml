include = "signoff/vdfe_port_1ghz.limits.toml"
design = "designs/vdfe_port_1ghz.json"

[vars]
layout = "build/vdfe_port_1ghz"
constraints = "build/1ghz/constraints"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/vdfe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/vdfe_port.shift.sdc"]

# both sides of every partition port are registered, so the top's wires get 70% of the dsp_clk period. Inputs
# arrive 700 ps after the mean clock arrival, and outputs must leave within 300 ps.
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "dp_clk_en"
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "lpi_idle"
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "hist_clear"
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "cfg_req_*"
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "dp_busy"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "cfg_ack_*"
modes = ["func"]
output_ns = [0.0, 0.700]

# the scan inputs are timed in the functional mode too, against the same clock as in the top
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[retimed]]
registers = ["u_datapath.*"]
reason = "the datapath's register arrays have ranges that do not start at 0 (history, taps, candidate carries, the sample, fresh and decision lines), and their bits are numbered differently by the RTL reading and by synthesis, so registers cannot be paired by name; make prove-port proves the stitched netlist equal to the RTL, and equiv holds the final netlist to the synthesized one"
