source [file dirname [info script]]/../common/platform.tcl

read_db $::env(ODB)
foreach lib [concat [kit_liberty TT {LVT RVT SLVT}] [macro_liberty {fakeregfile_128x64 fakeregfile_64x64}]] {
    read_liberty $lib
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
