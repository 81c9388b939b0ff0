# Marker reading and the detailed router's rule check in tiles, for the ECO stage (flow/eco.tcl) and its
# check session (flow/eco_check.tcl).

# the detailed router's report: three lines a marker, every line read
proc read_router_report {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {$lines eq {}} {
    return {}
  }
  if {[llength $lines] % 3} {
    error "eco: $file_name has [llength $lines] lines, not three a marker"
  }
  set markers {}
  foreach {type_line source_line box_line} $lines {
    if {![regexp {^violation type: (.+)$} $type_line -> type] || ![regexp {^\s*srcs:(.*)$} $source_line -> sources] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box_line -> \
          x1 y1 x2 y2 layer]} {
      error "eco: unparsed marker in $file_name: $type_line / $source_line / $box_line"
    }
    lappend markers [list [string map {" " _} $type] $layer $x1 $y1 $x2 $y2 [string trim $sources]]
  }
  return $markers
}

# The router's check of the whole block needs more memory than the machine has (over 46 GB at 8 threads), so
# it reads tiles of check_tile um, each widened by check_reach um, over the guides of the given nets. The check
# works in regions of seven global-routing cells and draws false markers where a region's edge cuts a wire (a
# wire end cut there reads as a corner or an end of line): with the routing grid's 0.57 um cells, 30 of 77
# markers between two nets on the first check of eco_07 lay on those edges. The check therefore reads cells of
# check_step um, whose regions (7 x 1.152 = 8.064 um) are a whole number of every layer's track pitch (36, 48
# and 64 nm), so that their edges run along the tracks' wire edges and cut no wire on a track; on one 27 um
# tile of the eco_05 layout that left 5 markers of 51, the one real corner among them. A marker within
# check_edge um of a region's edge is kept only if a second check, with cells of check_step2 um, finds it again.
set check_tile 25.0
set check_reach 1.0
set check_step 1.152
set check_edge 0.015
set check_step2 0.71
proc gcell_pattern {positions} {
  set step [expr {[lindex $positions 1] - [lindex $positions 0]}]
  for {set i 1} {$i < [llength $positions]} {incr i} {
    if {[lindex $positions $i] - [lindex $positions $i-1] != $step} {
      error "eco: the global-routing grid is not uniform at [lindex $positions $i]"
    }
  }
  return [list [lindex $positions 0] [llength $positions] $step]
}
proc set_gcells {pattern_x pattern_y} {
  set grid [[ord::get_db_block] getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX {*}$pattern_x
  $grid addGridPatternY {*}$pattern_y
}

proc check_tiles {tiles tag} {
  global report_dir check_tile check_reach
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bin [dbu $check_tile]
  set reach [dbu $check_reach]
  set markers {}
  set file_name $report_dir/eco_router_$tag.rpt
  foreach key [lsort -unique $tiles] {
    lassign [split $key ,] i j
    set box [list [expr {max([$die xMin], $i * $bin - $reach)}] [expr {max([$die yMin], $j * $bin - $reach)}] \
      [expr {min([$die xMax], ($i + 1) * $bin + $reach)}] [expr {min([$die yMax], ($j + 1) * $bin + $reach)}]]
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
      continue
    }
    file delete -force $file_name
    drt::check_drc -box $box -output_file $file_name -marker_name eco_check
    set category [$block findMarkerCategory eco_check]
    if {![file exists $file_name] || $category eq "NULL"} {
      error "eco: the router's check wrote no report for the tile at $box"
    }
    set count [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
    set tile_markers [read_router_report $file_name]
    if {[llength $tile_markers] != $count} {
      error "eco: the router's check found $count markers in the tile at $box and its report holds [llength $tile_markers]"
    }
    foreach marker $tile_markers {
      lassign $marker rule layer x1 y1 x2 y2 sources
      set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
      if {[llength $names] < 2} {
        incr ::markers_single
        continue
      }
      lappend markers [list $rule $layer $x1 $y1 $x2 $y2 $names]
    }
  }
  return [lsort -unique $markers]
}

# within reach of a region edge, the edges lying at origin + k * span
proc near_edge {low high origin span reach} {
  set k [expr {floor(($low - $reach - $origin) / $span) + 1}]
  return [expr {$origin + $k * $span <= $high + $reach}]
}

proc router_check {tiles tag} {
  global check_tile check_reach check_step check_edge check_step2
  set block [ord::get_db_block]
  set start [clock seconds]
  set grid [$block getGCellGrid]
  set pattern_x [gcell_pattern [$grid getGridX]]
  set pattern_y [gcell_pattern [$grid getGridY]]
  set die [$block getDieArea]
  set step [dbu $check_step]
  set_gcells [list [$die xMin] [expr {[$die dx] / $step + 1}] $step] [list [$die yMin] [expr {[$die dy] / $step + 1}] $step]
  set markers [check_tiles $tiles $tag]
  set_gcells $pattern_x $pattern_y
  set origin_x [um [$die xMin]]
  set origin_y [um [$die yMin]]
  set span_x [expr {7 * $check_step}]
  set span_y [expr {7 * $check_step}]
  set kept {}
  set suspects {}
  set suspect_tiles {}
  foreach marker $markers {
    lassign $marker rule layer x1 y1 x2 y2 names
    if {[near_edge $x1 $x2 $origin_x $span_x $check_edge] || [near_edge $y1 $y2 $origin_y $span_y $check_edge]} {
      lappend suspects $marker
      lappend suspect_tiles [expr {int(($x1 + $x2) / 2 / $check_tile)}],[expr {int(($y1 + $y2) / 2 / $check_tile)}]
    } else {
      lappend kept $marker
    }
  }
  set confirmed 0
  if {[llength $suspects]} {
    set step2 [dbu $check_step2]
    set_gcells [list [$die xMin] [expr {[$die dx] / $step2 + 1}] $step2] \
      [list [$die yMin] [expr {[$die dy] / $step2 + 1}] $step2]
    set second [check_tiles $suspect_tiles ${tag}_second]
    set_gcells $pattern_x $pattern_y
    foreach marker $suspects {
      lassign $marker rule layer x1 y1 x2 y2 names
      foreach other $second {
        lassign $other - other_layer ox1 oy1 ox2 oy2 other_names
        if {$other_layer eq $layer && $other_names eq $names && $ox1 <= $x2 + 0.02 && $x1 - 0.02 <= $ox2 &&
            $oy1 <= $y2 + 0.02 && $y1 - 0.02 <= $oy2} {
          lappend kept $marker
          incr confirmed
          break
        }
      }
    }
  }
  puts [format "eco check: %d tiles in %d s, %d markers between two nets (%d of %d on a region edge found again)" \
    [llength $tiles] [expr {[clock seconds] - $start}] [llength $kept] $confirmed [llength $suspects]]
  return $kept
}


