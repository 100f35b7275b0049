include = "signoff/dispatcher_slice.limits.toml"
name = "dispatcher_slice_eco"
design = "build/eco/dispatcher_slice.json"

[vars]
base = "build/dispatcher_slice"

[files]
synth = "build/eco/dispatcher_slice/1_synth.v"
odb = "build/eco/dispatcher_slice/6_final.odb"
gds = "build/eco/dispatcher_slice/6_final.gds"

# The late change is placed into the base's routed slice
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["status_spare_reg"]
reason = "the meter-saturated flop is the one register that the late change adds, on an existing clock leaf"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# The late change's own run, a bench of its own because the base keeps the twelve runs that a bench may
# have. It drives one counter through 262,161 maximum-length descriptors (about 270,000 cycles).
[[extra_bench]]
top = "dispatcher_tb"
files = ["build/eco/src/rtl/common/reset_sync.sv", "build/eco/src/rtl/common/rr_arbiter.sv", "build/eco/src/rtl/common/sync_2ff.sv", "build/eco/src/rtl/top/apb_slave.sv", "build/eco/src/rtl/top/core_regs.sv", "build/eco/src/rtl/top/dispatch_xbar.sv", "build/eco/src/rtl/top/dispatcher.sv", "build/eco/src/rtl/top/engine_credit.sv", "build/eco/src/rtl/top/promo_token.sv", "build/eco/src/rtl/top/rank_select.sv", "build/eco/src/rtl/top/return_xbar.sv", "build/eco/src/tb/dispatcher_tb_pkg.sv", "build/eco/src/tb/dispatcher_tb.sv", "build/eco/src/tb/tb_apb_master.sv", "build/eco/src/tb/tb_engines.sv", "build/eco/src/tb/tb_pb_sink.sv", "build/eco/src/tb/tb_pb_source.sv", "build/eco/src/tb/tb_scoreboard.sv"]
plusargs = ["+test=saturate +seed=21 +verilator+rand+reset+2 +verilator+seed+21"]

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
