# Replace every DFFHQNxN by SDFHxN of the same drive and Vt, keeping its name and nets. The scan flop
# has the same inverting output, so function is unchanged with SE low. SI is left for the stitcher.
proc scan_swap {test_enable exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $test_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive suffix]} continue
        if {[llength [lmap pattern $exclude { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}
