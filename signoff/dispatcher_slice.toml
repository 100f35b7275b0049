include = "signoff/dispatcher_slice.limits.toml"
design = "designs/dispatcher_slice.json"

[files]
synth = "build/dispatcher_slice/1_synth.v"
odb = "build/dispatcher_slice/6_final.odb"
gds = "build/dispatcher_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dispatcher_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dispatcher_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# Port budgets of the slice: its share of the top's interface budgets (see the specification, Timing budgets)
[[timing.port]]
name = "pb_in_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "pb_out_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "disp_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "promo_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "status_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cold_rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The slice number is a tie-off at the top (see constraints, Slice number)
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to the instance number p by the top, so it never changes"

[[coverage.exclude]]
module = "dispatch_queue"
text = ["end else if (remove) begin"]
reason = "The output register removes a timed-out head's word only while disp_ready is low, that is while all three entries of the top's skid are taken, and every word in the skid is then older than the head's. An older word belongs to an entry released on timeout before the head. Its cancel reaches the top in the cycle after that release and takes the word out of the skid in that cycle, by a drop or by the grant that wins, so the skid has room and disp_ready is high again two cycles after the release. The next head times out 16 cycles after it became the head at the earliest, so no input reaches this branch. An assertion beside the branch stops any run that reaches it (make queue-assert-bad shows it firing on a copy with the cancels cut)."

# Spares for the saturating-counter change: the base ties the status bit low and leaves its clear unread
[[allow]]
what = "constant_output"
names = ["status_spare"]
reason = "spare status output for the late change, tied low in the base revision"

[[allow]]
what = "unread_input"
names = ["status_spare_clear"]
reason = "spare status-clear input for the late change, driven by the top's write-one-to-clear decode and unread by the base revision"
