# Mimetite top level: sign-off of the implementation
include = "signoff/mimetite.limits.toml"
design = "designs/mimetite.json"

[vars]
views = "build/amp_model/views"

[files]
synth = "build/mimetite/synth.v"
def = "build/mimetite/final.def"
gds = "build/mimetite/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mimetite/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimetite/shift.sdc"]

# delay lines, fading tables and the partitions' alignment delay line
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Amplifier-model partition, hardened at its own level. An early run can point views at the
# partition's placed views with -D.
[[macro]]
name = "amp_model"
lef = "$views/amp_model.lef"
gds = "$views/amp_model.gds"
lib = { slow = "$views/amp_model_slow.lib", typical = "$views/amp_model_typ.lib", fast = "$views/amp_model_fast.lib" }

# scan ports idle in functional mode, at half the usable cycle of the clk chains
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

# ring head handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_request.request", "u_ring_head.u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of a ring command, taken by u_ring_head.u_bridge.u_request_sync and u_ring_head.u_request.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_request.held_write", "u_ring_head.u_request.held_address", "u_ring_head.u_request.held_data"]
reason = "ring command held stable from before the request rises until the acknowledge falls, and taken when u_ring_head.u_bridge.u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_bridge.access_ok", "u_ring_head.u_bridge.access_read_data"]
reason = "bus answer held stable from before the acknowledge rises, and taken when u_ring_head.u_request.u_acknowledge_sync shows the acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_reset.second_stage"]
reason = "the ring side sees the clk domain's synchronized reset through u_ring_head.u_request.u_clk_reset_sync, and refuses commands while that domain is in reset"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_amp*"]
reason = "each partition takes the raw resets at its pins and synchronizes them itself, which its own sign-off verifies"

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
# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain passes a lockup latch where it enters or leaves a partition or changes clock, so that a shift is not lost to clock skew between the levels"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# sustained traffic, between the window marks that the workload prints
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
