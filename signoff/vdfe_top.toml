include = ["signoff/vdfe_top.limits.toml", "signoff/vdfe_top.sources.toml"]
design = "design.json"

[files]
synth = "build/vdfe_top/1_synth.v"
def = "build/vdfe_top/final.def"
gds = "build/vdfe_top/final.gds"

# the scan inputs are timed in the functional mode too, against their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[mode]]
name = "func"
sdc = ["constraints/vdfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdfe_top.shift.sdc"]

[[macro]]
name = "vdfe_port"
lef = "build/vdfe_port/vdfe_port.lef"
gds = "build/vdfe_port/final.gds"
lib = { slow = "build/vdfe_port/vdfe_port_ss.lib", typical = "build/vdfe_port/vdfe_port_tt.lib", fast = "build/vdfe_port/vdfe_port_ff.lib" }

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
