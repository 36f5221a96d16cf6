yosys -import

# With test_mode held, the synchronizer's output is rst_n itself whatever its two flops hold, which
# is what the shift mode's hold exception at the first flop rests on. The flops are deleted, so that
# their outputs are free in the proof.
read_slang rtl/rop_reset_sync.sv
hierarchy -top rop_reset_sync
yosys proc
opt_clean
delete {t:$dff}
sat -set test_mode $::env(TEST_MODE) -prove rst_sync_n rst_n -verify -show-inputs
