include = "signoff/hekate_iecc.limits.toml"
design = "design.json"
# about 180,000 cells after the tree and hold repair
patience = 4

# the build folder can be moved with -D build=PATH, to judge a copy of a run
[vars]
build = "build"

[files]
synth = "$build/synth/hekate_iecc.v"
def = "$build/flow/12_finish.def"
gds = "$build/flow/hekate_iecc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["noc*"]
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["pc*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# a channel restarts its flush walk on a flush_start during a flush, but the
# configuration unit takes no access while a flush is pending in any channel
[[coverage.exclude]]
module = "iecc_channel"
text = ["flush_start && (flush_state != FLUSH_IDLE)", "flush_again"]
reason = "a channel sees flush_start only in FLUSH_IDLE, since the configuration unit takes no access while any channel's flush is pending, so the restart of a walk (flush_again) is unreachable from the ports"

[[allow]]
what = "constant_output"
names = ["noc0_rsp_poison", "noc1_rsp_poison", "noc2_rsp_poison", "noc3_rsp_poison"]
reason = "the response's poison bit is tied low in the base revision; the poison ECO drives it"

# the delivered abstract and timing models, committed in handoff/ by make views
[[rebuilt]]
committed = "handoff/base/hekate_iecc.lef"
built = "$build/handoff/hekate_iecc.lef"

[[rebuilt]]
committed = "handoff/base/hekate_iecc_func_ss.lib.gz"
built = "$build/handoff/hekate_iecc_func_ss.lib.gz"

[[rebuilt]]
committed = "handoff/base/hekate_iecc_func_ff.lib.gz"
built = "$build/handoff/hekate_iecc_func_ff.lib.gz"
