package require json
source [file join [file dirname [info script]] results.tcl]

set fault none
set source rtl
set time_limit 1200
foreach {option value} [concat $argv [list {}]] {
  switch -- $option {
    --fault { set fault $value }
    --source { set source $value }
    --timeout { set time_limit $value }
  }
}
set name fourstate
if {$source eq "elaborated"} {
  set name fourstate_elaborated
}
if {$fault ne "none"} {
  append name _$fault
}
results_open $name
set key ${name}_control_unknown
set work build/checks/$name
file delete -force $work
file mkdir $work

# sources
foreach tool {iverilog vvp yosys timeout} {
  if {[auto_execok $tool] eq ""} {
    check_fail $key "$tool is not installed"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set cell_model $platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
set cell_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
set design [json::json2dict [read [open design.json]]]
set rtl_files [dict get $design files]
set models [lsort [glob -nocomplain models/*.sv]]
set bench tb/fourstate/snowfinch_mce_fourstate_tb.sv
foreach path [concat $rtl_files $models [list $bench $cell_model]] {
  if {![file exists $path]} {
    check_fail $key "missing $path"
  }
}

proc run_logged {log args} {
  global time_limit
  set status [catch {exec timeout $time_limit {*}$args >& $log} message options]
  if {$status == 0} {
    return 0
  }
  set code [lindex [dict get $options -errorcode] end]
  if {$code eq "124"} {
    return timeout
  }
  return [expr {[string is integer -strict $code] ? $code : 1}]
}

# the clock gate cell comes from the kit's own model in both cases
if {$source eq "rtl"} {
  set sim_sources [concat $rtl_files $models]
} elseif {$source eq "elaborated"} {
  # Icarus cannot elaborate every select of rtl/, so this stand-in simulates the processes that Yosys
  # reads from the same files. Its multiplexers merge an unknown select, which makes it more pessimistic than the RTL.
  set script [open $work/elaborate.ys w]
  puts $script "read_liberty -lib $cell_liberty"
  puts $script "read_slang --top snowfinch_mce [join [concat $rtl_files $models]]"
  puts $script "hierarchy -top snowfinch_mce"
  puts $script "proc"
  puts $script "write_verilog -noattr $work/snowfinch_mce_elaborated.v"
  close $script
  set status [run_logged $work/elaborate.log yosys -q -s $work/elaborate.ys]
  if {$status ne "0"} {
    check_fail $key "yosys elaboration ended with $status, see $work/elaborate.log"
  }
  set sim_sources [list $work/snowfinch_mce_elaborated.v]
} else {
  check_fail $key "unknown source $source"
}

proc error_lines {path} {
  set log [open $path]
  set errors {}
  while {[gets $log line] >= 0} {
    if {[regexp {error|assert|Segmentation|Aborted} $line]} {
      lappend errors $line
    }
  }
  close $log
  return $errors
}

# compile
set status [run_logged $work/compile.log iverilog -g2012 -o $work/bench.vvp -s snowfinch_mce_fourstate_tb \
  {*}$sim_sources $cell_model $bench]
if {$status ne "0"} {
  set errors [error_lines $work/compile.log]

  # Icarus stops at its first crash, so each module is elaborated alone as well to list every construct it refuses
  if {$source eq "rtl"} {
    foreach path $rtl_files {
      set module [file rootname [file tail $path]]
      run_logged $work/compile_$module.log iverilog -g2012 -o $work/$module.vvp -s $module {*}$sim_sources $cell_model
      lappend errors {*}[error_lines $work/compile_$module.log]
    }
  }
  set errors [lsort -unique $errors]
  foreach line $errors {
    puts "icarus: $line"
  }
  check_fail $key "iverilog -g2012 ended with $status on the $source sources, [llength $errors] error lines, see $work/compile*.log"
}

# run
set status [run_logged $work/run.log vvp -n $work/bench.vvp +fault=$fault]
if {$status ne "0"} {
  check_fail $key "vvp ended with $status, see $work/run.log"
}
set log [open $work/run.log]
set text [read $log]
close $log
if {![regexp {FOURSTATE done} $text]} {
  check_fail $key "the bench did not finish, see $work/run.log"
}
regexp {FOURSTATE samples (\d+)} $text -> samples
foreach line [split $text \n] {
  if {[regexp {^FOURSTATE (unknown|configuration) } $line]} {
    puts $line
  }
}

# verdicts
set total 0
set outputs {}
foreach {-> output count} [regexp -all -inline {FOURSTATE output (\S+) unknown_samples (\d+)} $text] {
  incr total $count
  lappend outputs "$output $count"
}
if {[llength $outputs] != 6} {
  check_fail $key "expected six control outputs in the run log, found [llength $outputs]"
}
if {![regexp {FOURSTATE data_unknown_samples (\d+)} $text -> data_unknown]} {
  check_fail $key "no data_unknown_samples line in the run log"
}
target $key $total max 0 "over $samples clk samples: [join $outputs {, }]"
target ${name}_data_unknown $data_unknown none - "samples with an unknown bit on the ifft lanes or cfg_rsp_data"
results_close
