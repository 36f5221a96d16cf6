read_db $::env(TRIAL_ODB)

# Taps, fill and decaps have no signal pins and no timing view, so they are left out as in
# the signed-off netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(TRIAL_NETLIST)
