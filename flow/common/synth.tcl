yosys -import

set common_dir [file dirname [info script]]
source $common_dir/platform.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)

# LIBRARIES
set map_liberty [kit_liberty SS $map_vts]
set flop_liberty [kit_seq_liberty SS $flop_vt]
foreach file [concat $map_liberty [macro_liberty $macros]] {
    read_liberty -lib -overwrite $file
}
set dont_use {}
foreach pattern $kit_dont_use_synth {
    lappend dont_use -dont_use $pattern
}

# RTL
set slang_args [list --top $design --ignore-assertions]
foreach dir $::env(RTL_INCLUDE) {
    lappend slang_args -I$dir
}
foreach cell $blackboxes {
    lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# REGISTER NAMES
# Flops that drive a net of keep_registers are kept from merging. opt_merge would otherwise fold
# equal registers (a divisor that several dividers share, or the wire stations of several banks)
# into one flop, and the RTL check could not pair every RTL register with it. keep does not stop
# opt_dff from tying a register whose input is constant.
if {[info exists keep_registers]} {
    foreach pattern $keep_registers {
        setattr -set keep 1 w:$pattern %ci1:+\$dff,\$adff\[Q\] t:\$dff t:\$adff %u %i
    }
}

# MEMORIES
# Arrays become flops before the coarse pass. Its opt_mem drops a constant bit lane, and memory_map
# would then number the remaining bits afresh, so flop names would no longer match the RTL's bits.
memory_collect
memory_map

# COARSE
# The steps of synth -flatten -booth -nofsm, written out so that keep_constant_registers can give
# every optimization -keepdc. Without it opt_dff ties a register whose input is constant, and the
# RTL check finds no partner for it (u_alpha.larger_q[13] of both normalizers, run T4). FSM
# recoding is off, so that state registers keep the RTL's encoding and names.
set dc {}
if {[info exists keep_constant_registers] && $keep_constant_registers} {
    set dc -keepdc
}
hierarchy -check -top $design
yosys proc
check
flatten
opt_expr {*}$dc
opt_clean
check
opt -nodffe -nosdff {*}$dc
opt {*}$dc
wreduce {*}$dc
peepopt
opt_clean
booth
alumacc
share
opt {*}$dc
memory -nomap
opt_clean
techmap -map $common_dir/clock_gate_map.v
memory_map
opt -full {*}$dc

# RESET INTO ENABLE
# A register whose sync reset overrides its enable gets the reset folded into the enable, so that a
# clock gate built from the enable still opens for the reset. prove_fold.tcl proves the two designs
# written here equal, as a stage of its own.
write_rtlil $build/fold_before.il
techmap -map $common_dir/fold_reset.v
opt_clean
write_rtlil $build/fold_after.il

# FINE
opt -fast -full {*}$dc
memory_map
opt -full {*}$dc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast {*}$dc
abc
opt -fast {*}$dc
hierarchy -check
stat
check

# CLOCK GATES
# Registers whose reset still overrides the enable would be left ungated, so none may remain.
select -assert-none t:\$_SDFFE_*
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys cd $design
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
    connect -port [lindex [split $gate /] end] SE $test_enable
}
yosys cd
yosys rename -wire t:\$_*DFF*

# FLOPS
dfflibmap -liberty $flop_liberty {*}$dont_use
opt {*}$dc

# LOGIC
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [kit_cell BUFx2 $flop_vt]"
puts $constraints "set_load 3.898"
close $constraints
set abc_args [list -script $common_dir/abc.script -D $clock_period -constr $build/abc.constr {*}$dont_use]
foreach file $map_liberty {
    lappend abc_args -liberty $file
}
abc {*}$abc_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 $flop_vt] H -locell [kit_cell TIELOx1 $flop_vt] L
opt_clean -purge

# CHECKS AND REPORTS
tee -o $build/synth_check.txt check -mapped
check -assert -mapped
set stat_args {}
foreach file [concat $map_liberty [macro_liberty $macros]] {
    lappend stat_args -liberty $file
}
tee -q -o $build/synth_stat.txt stat {*}$stat_args
tee -q -o $build/synth_stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
