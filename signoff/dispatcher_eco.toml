include = ["signoff/dispatcher.limits.toml", "signoff/dispatcher.bumps.toml"]
name = "dispatcher_eco"
design = "build/eco/dispatcher.json"

[vars]
base = "build/dispatcher"
patience = 4

[files]
synth = "build/eco/dispatcher/1_synth.v"
odb = "build/eco/dispatcher/6_final.odb"
gds = "build/eco/dispatcher/6_final.gds"

# The read bit is placed into the base's routed top. M8 and M9 hold only the top's supply straps.
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the late change adds the read bit's gates and buffers only, so every base cell and slice instance keeps its place and the M8 and M9 grid and its vias down to M7 stay as built"

[[goal]]
figure = "cells_moved"
max = 0

# The late change's own run, a bench of its own because the base keeps the twelve runs that a bench may
# have. It drives one counter through 262,161 maximum-length descriptors (about 270,000 cycles).
[[extra_bench]]
top = "dispatcher_tb"
files = ["build/eco/src/tb/dispatcher_tb_pkg.sv", "build/eco/src/tb/dispatcher_tb.sv", "build/eco/src/tb/tb_apb_master.sv", "build/eco/src/tb/tb_engines.sv", "build/eco/src/tb/tb_pb_sink.sv", "build/eco/src/tb/tb_pb_source.sv", "build/eco/src/tb/tb_scoreboard.sv"]
plusargs = ["+test=saturate +seed=21 +verilator+rand+reset+2 +verilator+seed+21"]

[[mode]]
name = "func"
sdc = ["constraints/dispatcher.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dispatcher.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "dispatcher_slice"
lef = "build/eco/dispatcher/slice_views/dispatcher_slice.lef"
gds = "build/eco/dispatcher_slice/6_final.gds"
lib = { slow = "build/eco/dispatcher/slice_views/dispatcher_slice.slow.lib", typical = "build/eco/dispatcher/slice_views/dispatcher_slice.typ.lib", fast = "build/eco/dispatcher/slice_views/dispatcher_slice.fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words, so the byte offset in paddr[1:0] is not decoded, and an access starts in the APB setup phase on psel, so penable is never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# Shift mode keeps the functional port budgets, which the SDC shares between the modes
[[timing.port]]
name = "pb_in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pb_out_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eng_disp_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "eng_ret_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports: half a period of their clock outside the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.5555]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["access_req_reg", "access_ack_reg"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_addr[*]_reg", "access_write_reg", "access_wdata[*]_reg"]
reason = "held by the APB side while the request is high, and captured by the core at the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["access_rdata[*]_reg", "access_error_reg"]
reason = "held by the core while the acknowledge is high, and captured by the APB side once the synchronized acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1_q_reg"]
reason = "core reset input, asserted and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.stage1_q_reg"]
reason = "APB reset input, asserted and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_cold_reset.stage1_q_reg"]
reason = "APB reset input into the core domain for the cold reset, through its own reset synchronizer on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["slice_rst_n_q_reg"]
reason = "the core reset as the APB side sees it, through a two-flop synchronizer on pclk"

# Scan data
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data is read only in shift mode, and the func mode holds scan_en at 0"

[[coverage.exclude]]
module = "dispatch_queue"
text = ["end else if (remove) begin"]
reason = "The output register removes a timed-out head's word only while disp_ready is low, that is while all three entries of the top's skid are taken, and every word in the skid is then older than the head's. An older word belongs to an entry released on timeout before the head. Its cancel reaches the top in the cycle after that release and takes the word out of the skid in that cycle, by a drop or by the grant that wins, so the skid has room and disp_ready is high again two cycles after the release. The next head times out 16 cycles after it became the head at the earliest, so no input reaches this branch. An assertion beside the branch stops any run that reaches it (make queue-assert-bad shows it firing on a copy with the cancels cut)."
