source scripts/checks/results.tcl

results_open layout_figures
if {![info exists ::env(CHECK_ODB)]} {
  check_fail layout "CHECK_ODB names no database"
}
set odb_path $::env(CHECK_ODB)
if {![file exists $odb_path]} {
  check_fail layout "missing $odb_path"
}
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail layout "$odb_path holds no block"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# threshold flavour of the functional cells, fill, decaps and taps aside
set flavours {SL 0 L 0 R 0}
set unflavoured {}
set functional 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr functional
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unflavoured [$master getName]
  }
}
if {$functional == 0} {
  check_fail slvt_share "no standard cells in $odb_path"
}
if {[llength $unflavoured]} {
  check_fail slvt_share "[llength $unflavoured] cells of no known flavour, such as [lindex $unflavoured 0]"
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $functional}]
target slvt_share $slvt_share max 25 [format "%% of %d cells, SLVT %d, LVT %d, RVT %d" $functional \
  [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R]]

# cells and macros over the core; fill and decaps do not count
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  check_fail utilization "the core of $odb_path has no area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
target utilization $utilization none - [format "%% of %.1f um2, cells %.1f um2, macros %.1f um2" \
  $core_area $cell_area $macro_area]

# The west order is taken from the floorplan check, which is the single copy kept beside the pin
# placement. Only its pin list commands are run, in an interpreter of their own.
set plan_path scripts/floorplan_check.tcl
if {![file exists $plan_path]} {
  check_fail west_pin_order "missing $plan_path"
}
set source_file [open $plan_path]
set command ""
set plan_script ""
foreach line [split [read $source_file] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(proc bus_bits |set west_expected )} $command] \
      || ([regexp {^\s*foreach } $command] && [string match "*lappend west_expected *" $command])} {
    append plan_script $command
  }
  set command ""
}
close $source_file
set planner [interp create -safe]
if {[catch {$planner eval $plan_script} message] || [catch {$planner eval {set west_expected}} west_expected]} {
  check_fail west_pin_order "no west pin list could be read from $plan_path: $message"
}
interp delete $planner
if {[llength $west_expected] == 0} {
  check_fail west_pin_order "the west pin list in $plan_path is empty"
}

# pins by edge, ordered from the south corner northward
set die [$block getDieArea]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend west [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend east [$bterm getName]
      }
    }
  }
}
set west_found {}
foreach entry [lsort -integer -index 1 $west] {
  lappend west_found [lindex $entry 0]
}
set misplaced 0
set first_miss -1
set positions [expr {max([llength $west_found], [llength $west_expected])}]
for {set index 0} {$index < $positions} {incr index} {
  if {[lindex $west_found $index] ne [lindex $west_expected $index]} {
    incr misplaced
    if {$first_miss < 0} {
      set first_miss $index
    }
  }
}
if {$first_miss < 0} {
  set detail "[llength $west_found] pins in the order of $plan_path"
} else {
  set detail "pins out of place, the first at position $first_miss from the south:\
    [lindex $west_found $first_miss] where [lindex $west_expected $first_miss] belongs"
}
target west_pin_order $misplaced max 0 $detail
target east_pins [llength $east] max 0 [lrange $east 0 4]

results_close
