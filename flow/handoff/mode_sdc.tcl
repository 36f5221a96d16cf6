source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)

read_db $::env(ODB)
foreach lib [concat [kit_liberty SS $repair_vts] [macro_liberty $macros] $::env(BLOCK_LIBERTY)] {
  read_liberty $lib
}

# The port budgets count from the mean clock arrival of the built tree, and write_sdc gives them
# as a reference pin, so the written file needs no script of the flow. The reference register is
# chosen on the extracted layout, as sign-off chooses it: read without parasitics, the top's
# functional SDC of run T6 named another register and read -6.0 ps of setup at SS where sign-off
# read +16.4 ps.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)
