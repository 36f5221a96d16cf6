include = ["signoff/mielec_rop.limits.toml", "signoff/mielec_rop.sources.toml"]
design = "designs/mielec_rop.json"

# The layout is the final stage's; the flow also checks equivalence on the tree stage's database
# before routing (-D stage=cts), and a trial build folder can stand in for the default one.
[vars]
build = "build/mielec_rop"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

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

[[macro]]
name = "rop_bank"
lef = "build/rop_bank/views/rop_bank.lef"
gds = "build/rop_bank/final.gds"
lib = { slow = "build/rop_bank/views/rop_bank_SS.lib", typical = "build/rop_bank/views/rop_bank_TT.lib", fast = "build/rop_bank/views/rop_bank_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mielec_rop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mielec_rop.shift.sdc"]

# SCAN
# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode selects rst_n around the synchronizer, and the tester drives it on the shift clock's budget"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset enters only the two-flop synchronizer u_reset.u_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in the layout, with a spine segment after each bank"
