# INPUT SLEW LIMIT OF A TIMING VIEW
# write_timing_model gives each input's setup and hold as scalars, taken at an ideal input edge, so
# a slow edge at a block pin costs delay inside the block that the level above does not see. At the
# top of run T3, 587 of the 1,104 bank input pins saw over 150 ps at SS, up to 628 ps, and flat
# timing read u_bank_ne's chain input 102 ps worse than the top did. Every input pin of a view
# carries a slew limit, which the level above repairs to and sign-off's electrical check reads.
proc limit_input_slew {path limit} {
  set lib [open $path]
  set text [read $lib]
  close $lib
  set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
  if {$count == 0} {
    error "no input pin found in $path"
  }
  set lib [open $path w]
  puts -nonewline $lib $text
  close $lib
  puts "input slew limit $limit ps on $count input pins"
}
