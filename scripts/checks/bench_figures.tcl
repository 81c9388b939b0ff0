source [file join [file dirname [info script]] results.tcl]

set report_only 0
set log_path build/signoff/snowfinch_mce/bench/run.test=workload.log
foreach argument $argv {
  if {$argument eq "--report-only"} {
    set report_only 1
  } else {
    set log_path $argument
  }
}
results_open bench_figures $report_only

if {![file exists $log_path]} {
  check_fail bench_figures "missing $log_path"
}
set log [open $log_path]
set text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $text]} {
  check_fail bench_figures "the workload run in $log_path did not end in BENCH PASS"
}

# one FIGURE line each, a number after the name
set figures {}
foreach line [split $text \n] {
  if {![string match "FIGURE *" $line]} {
    continue
  }
  if {![regexp {^FIGURE (\w+) (-?[0-9]+(\.[0-9]+)?)$} $line -> figure value]} {
    check_fail bench_figures "unreadable line in $log_path: $line"
  }
  if {[dict exists $figures $figure]} {
    check_fail bench_figures "$figure printed twice in $log_path"
  }
  dict set figures $figure $value
}

foreach {figure bound limit} {bins_per_cycle min 2 latency_cycles max 392 weight_live_cycles max 320} {
  if {![dict exists $figures $figure]} {
    check_fail bench_$figure "no FIGURE $figure line in $log_path"
  }
  target bench_$figure [dict get $figures $figure] $bound $limit "from $log_path"
}

results_close
