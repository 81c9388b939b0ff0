source flow/setup.tcl

read_synth_netlist

set summary [open $report_dir/synth_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}
report_cells note
close $summary
