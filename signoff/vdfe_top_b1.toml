include = ["signoff/vdfe_top_b1.limits.toml", "signoff/vdfe_top.sources.toml"]
design = "designs/vdfe_top_b1.json"

[vars]
layout = "build/vdfe_top_b1"
constraints = "build/b0/constraints"
partition = "build/vdfe_port_b0"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the scan inputs are timed in the functional mode too, against their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[mode]]
name = "func"
sdc = ["$constraints/vdfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/vdfe_top.shift.sdc"]

[[macro]]
name = "vdfe_port"
lef = "$partition/vdfe_port.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/vdfe_port_ss.lib", typical = "$partition/vdfe_port_tt.lib", fast = "$partition/vdfe_port_ff.lib" }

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

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at once and released through a synchronizer on each clock that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc_mgmt.req", "u_cfg_cdc_dsp.busy", "u_cfg_cdc_dsp.ack", "u_cfg_cdc_dsp.settling",
        "u_cfg_cdc_mgmt.settle_ack"]
reason = "four-phase handshake levels, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc_mgmt.req_target", "u_cfg_cdc_mgmt.req_write", "u_cfg_cdc_mgmt.req_addr",
        "u_cfg_cdc_mgmt.req_wdata", "u_cfg_cdc_dsp.ack_status", "u_cfg_cdc_dsp.ack_rdata"]
reason = "request fields are held while req is up, and response fields while ack is up. Each side takes them only after its synchronized copy of that level rises."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "chain inputs move only while scan_en is high, so in the functional mode no partition flip-flop takes them"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# B1 is a functional ECO on the routed B0 database: the monitor's changed next-state logic and its timeout counter
# are added, the logic that they replace is removed, and the rest keeps B0's cells, tree, pins and outline
[frozen]
start = "build/vdfe_top_b0/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_mse_mon.silence*"]
reason = "B1 changes the monitor's logic, whose new timeout counter adds eight flip-flops to the tree's sinks; pins, ports and outline stay B0's"
