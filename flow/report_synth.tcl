source flow/setup.tcl

read_db $synth_dir/1_synth.odb
read_slow_views

set summary [open $report_dir/synth_summary.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}
report_cells note
close $summary
