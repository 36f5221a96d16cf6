# CLOCK GATE SPLIT
# Synthesis gives one gate to each enable, and the largest drive hundreds of registers spread over
# 100 um. Their subtrees ran 70 ps behind the rest, which costs hold buffers at the inputs and port
# skew. A gate with more than gate_split_limit registers, and nothing but registers behind it, is
# copied, and each copy takes one compact part of the registers, found by halving along the longer
# side.
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lmap sink $sinks { list [lindex [[$sink getInst] getLocation] $axis] $sink }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
  }
  return [list [expr {int($x / [llength $sinks])}] [expr {int($y / [llength $sinks])}]]
}

set gates_split 0
set gate_copies 0
if {$gate_split_limit > 0} {
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $gate_split_limit} continue
    if {[llength [lmap sink $sinks { expr {[string match *DF* [[[$sink getInst] getMaster] getName]] ? [continue] : $sink} }]] > 0} continue
    set parts [split_by_location $sinks $gate_split_limit]
    $gate setLocation {*}[centroid [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        $sink disconnect
        $sink connect $net
      }
      $copy setLocation {*}[centroid $part]
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
    incr gates_split
  }
  global_connect
  detailed_placement
}
