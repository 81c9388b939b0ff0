# verdict lines and the result file shared by every check script
set result_lines {}
set result_misses 0
set result_file ""

proc results_open {name} {
  global result_file
  file mkdir build/checks
  if {[info exists ::env(CHECK_RESULT_NAME)] && $::env(CHECK_RESULT_NAME) ne ""} {
    set name $::env(CHECK_RESULT_NAME)
  }
  set result_file build/checks/$name.txt
  file delete -force $result_file
}

proc number {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format [expr {abs($value) >= 100 ? "%.1f" : "%.4g"}] $value]
  }
  return $value
}

# bound is max, min, equal or none; a target without a limit is reported, never judged
proc target {key figure bound limit {detail ""}} {
  global result_lines result_misses
  switch $bound {
    max { set ok [expr {$figure <= $limit}] }
    min { set ok [expr {$figure >= $limit}] }
    equal { set ok [expr {$figure eq $limit}] }
    none { set ok 1 }
    default { error "unknown bound $bound for $key" }
  }
  if {$bound eq "none"} {
    set verdict REPORT
    set limit -
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict MISS
    incr result_misses
  }
  set shown [expr {$bound in {max min} ? "$bound [number $limit]" : $limit}]
  puts [format "%-6s %-32s %-12s limit %-10s %s" $verdict $key [number $figure] $shown $detail]
  lappend result_lines [list $key [number $figure] [number $limit] $verdict]
}

proc results_write {} {
  global result_lines result_file
  set out [open $result_file w]
  foreach line $result_lines {
    puts $out [join $line " "]
  }
  close $out
}

# a check that cannot run leaves a FAIL line in the result file and stops with exit 2
proc check_fail {key message} {
  global result_lines
  puts "FAIL   $key: $message"
  lappend result_lines [list $key - - FAIL]
  results_write
  exit 2
}

proc results_close {} {
  global result_misses result_file
  results_write
  puts "result file $result_file: $result_misses missed"
  if {$result_misses > 0} {
    exit 1
  }
  exit 0
}
