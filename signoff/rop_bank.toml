include = "signoff/rop_bank.limits.toml"
design = "designs/rop_bank.json"

[files]
synth = "build/rop_bank/synth.v"
odb = "build/rop_bank/final.odb"
gds = "build/rop_bank/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# POWER
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rop_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_bank.shift.sdc"]

# PORT BUDGETS
# Half the period on each side of the bank edge, from the spine's wire station to the port flop.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The spine and test inputs hold 28 ps less than the mean arrival: the spine launches up to 18 ps
# ahead of the port flops, and the timing views are 10 ps optimistic against flat timing.

[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "rreq_*"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "wake"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [-0.028, 0.520]

[[timing.port]]
name = "frag_*"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "rreq_*"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "wake"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.028, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [-0.028, 5.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in the layout"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer to bypass, and the port is kept so that every bank and the top share one test interface"
