# clock gates cloned by location, on the globally placed database, ahead of scan stitching
#
# Synthesis gives each enable one clock gate, however many registers it has: an engine's gate drives 2,927
# registers over 143 x 193 um. The tree builder then made one deep subtree below each such gate, whose far
# leaves came 60 ps after its near ones. Here the registers of every gate are split by placed location into
# compact clusters, each with a clone of the gate (same master, clock, enable and test enable) placed at its
# centre, so that each clone's subtree is one small net and the upper tree balances the clones and the
# ungated leaves as sinks. The bounds are the plan's (clock tree section): at most clone_sinks registers
# and a box of at most clone_span um a side, so that one leaf buffer drives each cluster with a short net.
# The ungated registers get the same clusters as a list (no clone), which scan stitching follows.

set clone_sinks 24
set clone_span 20.0

# records {inst x y}, split at the median of the longer side until each part meets both bounds; the part
# sizes follow the number of clusters that the records need, so that clusters come out near full
proc location_clusters {records max_sinks max_span_dbu} {
  set count [llength $records]
  if {$count == 0} {
    return {}
  }
  set xs [lmap record $records {lindex $record 1}]
  set ys [lmap record $records {lindex $record 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $max_sinks && $width <= $max_span_dbu && $height <= $max_span_dbu} {
    return [list $records]
  }
  if {$count == 1} {
    return [list $records]
  }
  set parts [expr {max(2, ($count + $max_sinks - 1) / $max_sinks)}]
  set first [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set other [expr {3 - $axis}]
  # ties broken by the other coordinate and the name, so that the split repeats exactly
  set keyed [lmap record $records {list [lindex $record $axis] [lindex $record $other] [[lindex $record 0] getName] $record}]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
  return [concat [location_clusters [lrange $sorted 0 [expr {$first - 1}]] $max_sinks $max_span_dbu] \
    [location_clusters [lrange $sorted $first end] $max_sinks $max_span_dbu]]
}

proc clone_record {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc cluster_centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach record $cluster {
    incr sum_x [lindex $record 1]
    incr sum_y [lindex $record 2]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

proc clone_clock_gates {} {
  global clone_sinks clone_span free_clusters
  set block [ord::get_db_block]
  set span_dbu [ord::microns_to_dbu $clone_span]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set report {}
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    # registers only: a macro or a nested gate stays on the original gate
    set records {}
    foreach iterm [$gated getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lappend records [clone_record $iterm]
    }
    set clusters [location_clusters $records $clone_sinks $span_dbu]
    set index 0
    foreach cluster $clusters {
      lassign [cluster_centre $cluster] x y
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach record $cluster {
          set iterm [lindex $record 3]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      incr index
    }
    lappend report [list [$gate getName] [llength $records] [llength $clusters]]
  }
  puts "clock gates: [llength $gates] gates, $clones clones, clusters of at most $clone_sinks registers and $clone_span um a side"
  foreach entry [lsort -integer -decreasing -index 1 $report] {
    lassign $entry name registers clusters
    if {$clusters > 1} {
      puts "clock gates: $name, $registers registers in $clusters clusters"
    }
  }
}
