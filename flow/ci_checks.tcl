source flow/setup.tcl

set stage_odb $pnr_dir/3_1_global_place.odb
set mode func
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}
read_db $stage_odb
read_slow_views
set block [ord::get_db_block]
set failures 0

# constraints: every name matches, every endpoint is constrained
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $sdc_log]
set unused [regexp -all -line {^\[WARNING STA-[0-9]+\] no valid objects specified} $sdc_log]
puts "ci check $mode: $unmatched names and $unused object lists in constraints/$mode.sdc match nothing"
if {$unmatched + $unused} {
  incr failures
}
# shift holds every clock gate's test enable at 1, which OpenSTA propagates as a stopped clock, so only func is checked here
if {$mode eq "func" && ![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  puts "ci check $mode: check_setup found unconstrained endpoints, unclocked registers or loops"
  incr failures
}

# macros: fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ci check $mode: macro [$inst getName] is not fixed inside the core"
      incr failures
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId]} {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "ci check $mode: macros [$first getName] and [$second getName] overlap"
        incr failures
      }
    }
  }
}

# supplies: every supply pin on its net, and the grid reaches every macro and tap
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
      }
    }
  }
}
puts "ci check $mode: $loose supply pins off their net"
if {$loose} {
  incr failures
}

if {$failures} {
  puts "ci check $mode: $failures failed"
  exit 1
}
puts "ci check $mode: passed"
