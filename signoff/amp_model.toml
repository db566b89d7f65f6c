# Amplifier-model partition: sign-off of the implementation
include = ["signoff/amp_model.limits.toml", "signoff/amp_model.context.toml"]
design = "designs/amp_model.json"

[files]
synth = "build/amp_model/synth.v"
def = "build/amp_model/final.def"
gds = "build/amp_model/filled.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/amp_model/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amp_model/shift.sdc"]

# alignment delay line
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets at the boundary, outside the partition. The top's hub registers drive and take
# every data port, so the usable sample cycle is split evenly between the two levels.
[[timing.port]]
name = ["in_*", "ref_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]

# scan ports idle in functional mode, at the budget of the clk chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# default drive and load; signoff/amp_model.context.toml gives each port its own from the routed top
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request.request", "u_ring_node.u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of a ring command, taken by u_ring_node.u_bridge.u_request_sync and u_ring_node.u_request.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request.held_write", "u_ring_node.u_request.held_address", "u_ring_node.u_request.held_data"]
reason = "ring command loaded on the ring edge that raises the request and held until the acknowledge falls (checked by tb/ring_crossing_checks.sv), and taken when u_ring_node.u_bridge.u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.access_ok", "u_ring_node.u_bridge.access_read_data"]
reason = "bus answer held stable from before the acknowledge rises, and taken when u_ring_node.u_request.u_acknowledge_sync shows the acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_reset_synchronizer.second_stage"]
reason = "the ring side sees the clk domain's synchronized reset through u_ring_node.u_request.u_clk_reset_sync, and refuses commands while that domain is in reset"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear pin directly and releases it with the clocks stopped"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# sustained traffic
[power]
workload = "test=workload,seed=1"

# committed abstract and timing views, held to the hand-off's
[[rebuilt]]
committed = "views/amp_model/amp_model.lef"
built = "build/handoff/amp_model/amp_model.lef"

[[rebuilt]]
committed = "views/amp_model/amp_model_*.lib"
built = "build/handoff/amp_model/amp_model_*.lib"
