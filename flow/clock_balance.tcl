# the tree builder balances gated against free branches by levels, not by delay, which left one tight
# group of arrivals per clock gate and groups up to 80 ps apart; each branch (a clock gate's clock pin,
# a free leaf buffer's input, an SRAM clock buffer's input) is therefore moved as a whole. The target is
# the centre that 95% of the branches reach. A later branch moves once to an earlier net of its own
# domain, so that no register leaves its clock gate, and every earlier one is delayed by buffers. The
# moves are few and come first, since each loads a net above other branches

set balance_buffer BUFx2_ASAP7_75t_$primary_vt
set balance_step_estimate 16.0
set balance_quantile 0.95
set balance_tolerance 6.0
set balance_rounds 10
set retap_radius [dbu 80.0]
set retap_window 150.0
# the SRAMs' clock leads the registers' by this much: it eases the 50 ps hold of their inputs and gives
# their read paths time, and it counts in the clk spread over every register and SRAM clock pin
set sram_lead 10.0
set balance_count 0
set balance_moves 1

proc iterm_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

proc iterm_arrival {iterm} {
  set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock balance: no clock arrival at [$iterm getName]"
  }
  return $arrival
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# walks the tree of one clock from its port: every net gets the domain it lies in (the port's name,
# or the clock gate that feeds it); registers, clock gates and SRAM clock pins are recorded per net
proc walk_clock_tree {port_name} {
  global tree_domain tree_sinks tree_gates tree_macros tree_driver domain_parent
  array unset tree_domain
  array unset tree_sinks
  array unset tree_gates
  array unset tree_macros
  array unset tree_driver
  array unset domain_parent
  set block [ord::get_db_block]
  set root [[$block findBTerm $port_name] getNet]
  set pending [list [list $root $port_name]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net domain
    set name [$net getName]
    if {[info exists tree_domain($name)]} {
      continue
    }
    set tree_domain($name) $domain
    set tree_sinks($name) {}
    set tree_gates($name) {}
    set tree_macros($name) {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set tree_driver($name) $inst
        continue
      }
      set master_name [$master getName]
      if {[$master isBlock]} {
        lappend tree_macros($name) $iterm
      } elseif {[string match ICG* $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend tree_gates($name) $iterm
          set domain_parent([$inst getName]) $domain
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend pending [list $gated [$inst getName]]
          }
        }
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $domain]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend tree_sinks($name) $iterm
      }
    }
  }
}

# the registers under each domain, nested clock gates included
proc domain_sinks {} {
  global tree_domain tree_sinks domain_parent
  array set found {}
  foreach name [array names tree_domain] {
    set domain $tree_domain($name)
    while {1} {
      lappend found($domain) {*}$tree_sinks($name)
      if {![info exists domain_parent($domain)]} {
        break
      }
      set domain $domain_parent($domain)
    }
  }
  return [array get found]
}

# the branches of one clock: {kind pin sinks target_offset}
proc clock_branches {port_name} {
  global tree_domain tree_sinks tree_gates tree_macros tree_driver sram_lead
  walk_clock_tree $port_name
  array set sinks_of [domain_sinks]
  set branches {}
  set skipped 0
  foreach name [lsort [array names tree_domain]] {
    foreach gate $tree_gates($name) {
      set gate_name [[$gate getInst] getName]
      if {[info exists sinks_of($gate_name)] && [llength $sinks_of($gate_name)]} {
        lappend branches [list gate $gate $sinks_of($gate_name) 0.0]
      }
    }
    foreach macro_pin $tree_macros($name) {
      if {[info exists tree_driver($name)] && [string match sram_clock_buffer_* [$tree_driver($name) getName]]} {
        lappend branches [list sram [$tree_driver($name) findITerm A] [list $macro_pin] [expr {-$sram_lead}]]
      }
    }
    if {$tree_domain($name) ne $port_name || ![llength $tree_sinks($name)] || ![info exists tree_driver($name)]} {
      continue
    }
    if {[llength $tree_gates($name)] || [llength $tree_macros($name)]} {
      incr skipped
      continue
    }
    lappend branches [list leaf [$tree_driver($name) findITerm A] $tree_sinks($name) 0.0]
  }
  return [list $branches $skipped]
}

proc branch_centre {sinks} {
  set arrivals [lmap iterm $sinks {iterm_arrival $iterm}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {($low + $high) / 2.0}] $low $high]
}

# a delay buffer between a branch pin and the net that feeds it, placed at the pin; made in the database
# directly, since the resizer's buffer insertion loses track of parasitics after the moves
proc add_delay_buffer {iterm} {
  global balance_buffer balance_count
  set block [ord::get_db_block]
  set source [$iterm getNet]
  # names taken by an earlier stage's balance are passed over
  while {[$block findInst clock_balance_$balance_count] ne "NULL" || [$block findNet clock_balance_net_$balance_count] ne "NULL"} {
    incr balance_count
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clock_balance_$balance_count]
  set net [odb::dbNet_create $block clock_balance_net_$balance_count]
  $net setSigType CLOCK
  lassign [iterm_xy $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  incr balance_count
}

# arrival at the output of each net's driver in the tree, read before a round changes anything
proc driver_arrivals {} {
  global tree_domain tree_driver driver_arrival driver_xy
  array unset driver_arrival
  array unset driver_xy
  foreach name [array names tree_domain] {
    if {![info exists tree_driver($name)]} {
      continue
    }
    set driver [$tree_driver($name) findITerm Y]
    if {$driver eq "NULL"} {
      set driver [$tree_driver($name) findITerm GCLK]
    }
    if {$driver eq "NULL"} {
      continue
    }
    set driver_arrival($name) [iterm_arrival $driver]
    set driver_xy($name) [iterm_xy $driver]
  }
}

# moves a branch pin to the net of the same domain near it whose driver gives the latest arrival not
# after the wanted one; returns the arrival gained
proc move_branch {iterm now wanted} {
  global tree_domain driver_arrival driver_xy retap_radius retap_window
  set current [[$iterm getNet] getName]
  set domain $tree_domain($current)
  lassign [iterm_xy $iterm] x y
  set best {}
  foreach name [array names driver_arrival] {
    if {$tree_domain($name) ne $domain || $name eq $current || [regexp {^(clock_balance|sram_clock)} $name]} {
      continue
    }
    set arrival $driver_arrival($name)
    if {$arrival > $wanted || $arrival < $wanted - $retap_window} {
      continue
    }
    lassign $driver_xy($name) driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $retap_radius} {
      continue
    }
    if {![llength $best] || $arrival > [lindex $best 0] ||
        ($arrival == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
      set best [list $arrival $name]
    }
  }
  if {![llength $best]} {
    return 0
  }
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet [lindex $best 1]]
  return 1
}

# Delay cells go as far up the tree as the branches below allow. Each branch needs the difference between
# the target and its centre; a tree buffer's input needs the least of what its loads need (a load that is no
# branch and no tree buffer, such as a register on an upper net, needs nothing), and a round puts its cells
# at the highest inputs whose need exceeds the tolerance, leaving the rest to later rounds. In route_05 the
# cells went at each branch: 4,567 BUFx2 in chains of four to six under each leaf buffer, most of them equal
# under one net (one leaf net carried four chains of five), 7.1 of that layout's 13.3 mW of clock network.
proc tree_need {iterm} {
  global branch_need need_memo tree_domain
  set name [$iterm getName]
  if {[info exists branch_need($name)]} {
    return $branch_need($name)
  }
  if {[info exists need_memo($name)]} {
    return $need_memo($name)
  }
  set need 0.0
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [info exists tree_domain([$output getName])]} {
      set need {}
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          set load_need [tree_need $load]
          if {$need eq "" || $load_need < $need} {
            set need $load_need
          }
        }
      }
      if {$need eq ""} {
        set need 0.0
      }
    }
  }
  set need_memo($name) $need
  return $need
}

proc hoisted_round {port_name target} {
  global balance_tolerance balance_step_estimate branch_need need_memo
  array unset branch_need
  array unset need_memo
  foreach entry [branch_errors $port_name $target] {
    lassign $entry pin error now
    set branch_need([$pin getName]) [expr {-$error}]
  }
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port_name] getNet]]
  set points 0
  set cells 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set need [tree_need $iterm]
      if {$need > $balance_tolerance} {
        set count [expr {max(1, int(0.7 * $need / $balance_step_estimate))}]
        for {set index 0} {$index < $count} {incr index} {
          add_delay_buffer $iterm
        }
        incr points
        incr cells $count
      } elseif {![info exists branch_need([$iterm getName])]} {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
  }
  return [list $points $cells]
}

proc clock_spread {port_name} {
  lassign [clock_branches $port_name] branches skipped
  set arrivals {}
  foreach branch $branches {
    if {[lindex $branch 0] ne "sram"} {
      foreach iterm [lindex $branch 2] {
        lappend arrivals [iterm_arrival $iterm]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {$high - $low}] $low $high [llength $arrivals]]
}

proc branch_errors {port_name target} {
  global balance_tolerance
  lassign [clock_branches $port_name] branches skipped
  set errors {}
  foreach branch $branches {
    lassign $branch kind pin sinks offset
    lassign [branch_centre $sinks] middle low high
    lappend errors [list $pin [expr {$middle - ($target + $offset)}] [iterm_arrival $pin]]
  }
  return $errors
}

# the target: the centre below which balance_quantile of the branches lie
proc balance_target {port_name} {
  global balance_quantile
  lassign [clock_branches $port_name] branches skipped
  set centres {}
  foreach branch $branches {
    lassign $branch kind pin sinks offset
    if {$kind ne "sram"} {
      lappend centres [lindex [branch_centre $sinks] 0]
    }
  }
  set centres [lsort -real $centres]
  set index [expr {min([llength $centres] - 1, int($balance_quantile * [llength $centres]))}]
  return [list [lindex $centres $index] [llength $branches] $skipped]
}

proc balance_clock {port_name} {
  global balance_rounds balance_tolerance balance_step_estimate balance_count
  estimate_parasitics -placement
  lassign [balance_target $port_name] target branch_count skipped
  lassign [clock_spread $port_name] spread low high count
  note [format "clock balance %s: %d branches (%d leaves that also feed gates or SRAMs stay), registers %d from %.1f to %.1f ps, spread %.1f ps, target %.1f ps" \
    $port_name $branch_count $skipped $count $low $high $spread $target]

  # late branches, once (not in a second pass, whose moves would load nets that are sized already)
  global balance_moves
  driver_arrivals
  set moved 0
  set unmoved 0
  foreach entry [branch_errors $port_name $target] {
    lassign $entry pin error now
    if {$balance_moves && $error > $balance_tolerance} {
      if {[move_branch $pin $now [expr {$now - $error}]]} {
        incr moved
      } else {
        incr unmoved
      }
    }
  }
  estimate_parasitics -placement
  lassign [clock_spread $port_name] spread low high count
  note [format "clock balance %s: %d late branches moved to an earlier net, %d with no net in reach; spread %.1f ps, target %.1f ps" \
    $port_name $moved $unmoved $spread $target]

  # early branches, by delay buffers, towards the target fixed above
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    lassign [hoisted_round $port_name $target] delayed cells
    estimate_parasitics -placement
    lassign [clock_spread $port_name] spread low high count
    note [format "clock balance %s round %d: %d tree inputs delayed with %d buffers; registers from %.1f to %.1f ps, spread %.1f ps" \
      $port_name $round $delayed $cells $low $high $spread]
    if {!$delayed} {
      break
    }
  }
}

# Clock transitions: the specification holds clock pins to 60 ps at TT, and the own clock-tree check reads
# every pin of the tree's buffers and clock gates against it. The flow has no TT view loaded, so a driver
# of a clock net is sized up while any pin of the net is over clock_slew_limit_ss at SS, one step of its
# family at a time. The SS limit is the TT one: a transition that the wire sets is about the same at both
# corners (a net of 72 ps at SS read 67 ps at TT in cts_08). The clock ports get a buffer at the
# pin first: the port's own driver (the SDC's BUFx4) drove 122 um of wire to the tree's root in cts_04.
set clock_slew_limit_ss 58.0
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc buffer_clock_port {port_name} {
  global primary_vt
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 1000, min([$core xMax] - 3000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + 1000, min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx16f_ASAP7_75t_$primary_vt \
    -location [list [um $x] [um $y]] -buffer_name clock_port_$port_name -net_name clock_port_${port_name}_net
  note [format "clock ports: %s buffered at (%.1f, %.1f) um" $port_name [um $x] [um $y]]
}

proc slow_scene_slew {iterm} {
  global slow_scenes
  set worst 0.0
  foreach vertex [[iterm_pin $iterm] vertices] {
    foreach edge {rise fall} {
      set text [string trim [$vertex slew_scenes_string $edge $slow_scenes max 0 2]]
      if {![string is double -strict $text]} {
        error "clock sizing: unparsed slew '$text' at [$iterm getName]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

proc next_master {master_name} {
  global buffer_ladder gate_ladder
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\S+)$} $master_name -> base flavour]} {
    return ""
  }
  foreach ladder [list $buffer_ladder $gate_ladder] {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour]
    }
  }
  return ""
}

# a buffer at the top of its family whose net is still slow: its loads are split by location into two
# halves, the second driven by a copy of the buffer at its centre, the buffer itself moved to the first's
set split_count 0
proc split_clock_net {driver} {
  global split_count
  set block [ord::get_db_block]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  set output [[$driver findITerm Y] getNet]
  set records {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [iterm_xy $iterm] x y
      lappend records [list [$iterm getInst] $x $y $iterm]
    }
  }
  if {[llength $records] < 2} {
    return 0
  }
  set halves [location_clusters $records [expr {([llength $records] + 1) / 2}] [dbu 10000.0]]
  if {[llength $halves] != 2} {
    return 0
  }
  # names taken by an earlier stage's sizing are passed over
  while {[$block findInst clock_split_$split_count] ne "NULL" || [$block findNet clock_split_net_$split_count] ne "NULL"} {
    incr split_count
  }
  set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split_count]
  set net [odb::dbNet_create $block clock_split_net_$split_count]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach record [lindex $halves 1] {
    set iterm [lindex $record 3]
    $iterm disconnect
    $iterm connect $net
  }
  foreach target [list $driver $copy] half $halves {
    lassign [cluster_centre $half] x y
    $target setLocation $x $y
    $target setPlacementStatus PLACED
  }
  incr split_count
  return 1
}

# one round of sizing on the parasitics as they stand; returns {sized split unsized}
proc size_clock_round {port_names allow_split} {
  global clock_slew_limit_ss tree_domain tree_driver slow_scenes
  array set slow_keys {-corner slow}
  set slow_scenes [sta::parse_scenes_or_all slow_keys]
  set block [ord::get_db_block]
  set sized 0
  set split 0
  set unsized 0
  foreach port_name $port_names {
    walk_clock_tree $port_name
    foreach name [lsort [array names tree_domain]] {
      if {![info exists tree_driver($name)]} {
        continue
      }
      set worst 0.0
      foreach iterm [[$block findNet $name] getITerms] {
        set worst [expr {max($worst, [slow_scene_slew $iterm])}]
      }
      if {$worst <= $clock_slew_limit_ss} {
        continue
      }
      set driver $tree_driver($name)
      set bigger [next_master [[$driver getMaster] getName]]
      if {$bigger eq "" || $bigger eq "NULL"} {
        if {$allow_split eq "repeat" && [repeat_far_load $driver]} {
          incr split
        } elseif {$allow_split eq "1" && [split_clock_net $driver]} {
          incr split
        } else {
          incr unsized
        }
        continue
      }
      $driver swapMaster $bigger
      incr sized
    }
  }
  return [list $sized $split $unsized]
}

# A buffer at the top of its family whose net of at most four loads is slow because of one long branch:
# the farthest load gets a repeater at the middle of its distance, and the other loads stay as they are.
# Splitting such a net between the buffer and a copy (split_clock_net) lengthens the net above it: at
# global routing that moved a 77.6 ps pin on a split upper net to 100.5 ps on the register tree's root
# net (grt_12).
proc repeat_far_load {driver} {
  global repeat_count primary_vt trunk_wire_limit
  set block [ord::get_db_block]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set output [[$driver findITerm Y] getNet]
  lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
  set loads {}
  set far {}
  set reach 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    lassign [iterm_xy $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      set reach $distance
      set far [list $iterm $x $y]
    }
  }
  if {[llength $loads] > 4 || [um $reach] <= $trunk_wire_limit} {
    return 0
  }
  while {[$block findInst clock_repeat_$repeat_count] ne "NULL" || [$block findNet clock_repeat_net_$repeat_count] ne "NULL"} {
    incr repeat_count
  }
  lassign $far iterm far_x far_y
  # made in the database directly: insert_buffer -load_pins stops in the placer's legality check in this
  # session (signal 8 in dpl::Opendp::pointOffMacro, grt_13)
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt] clock_repeat_$repeat_count]
  set net [odb::dbNet_create $block clock_repeat_net_$repeat_count]
  $net setSigType CLOCK
  $buffer setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $output
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  note [format "clock repeater: %s, %.1f um from %s to its far load %s" clock_repeat_$repeat_count [um $reach] \
    [$output getName] [$iterm getName]]
  incr repeat_count
  return 1
}

proc size_clock_drivers {port_names {allow_split 1}} {
  global clock_slew_limit_ss
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    lassign [size_clock_round $port_names $allow_split] sized split unsized
    note "clock sizing round $round: $sized drivers sized up, $split nets split, $unsized over [format %.0f $clock_slew_limit_ss] ps at SS left as they are"
    if {!$sized && !$split} {
      break
    }
  }
}

# The trunk: a clock net of one or two loads whose farthest load lies more than trunk_wire_limit from its
# driver gets a repeater at the middle of that distance, until none does. 120 um of M5 from the port
# buffer to the tree's root read 72 ps at TT at its far end in cts_05 with the strongest buffer driving it,
# and two trunk nets of the builder's own repair (81 and 102 um) 62 to 78 ps. A general repair of long clock
# wires (repair_clock_nets -max_wire_length 50, cts_06) also buffered 19 nets of the tree's branches and
# left the registers 139 ps apart ahead of the balance.
set trunk_wire_limit 50.0
set repeat_count 0
# insert_buffer -net makes the new buffer the net's driver and moves the old driver to a new net, so the
# repeaters are inserted from the far end back towards the driver, n - 1 of them for n equal segments
proc repeat_trunk_nets {port_names} {
  global trunk_wire_limit repeat_count primary_vt tree_domain tree_driver
  set block [ord::get_db_block]
  set candidates {}
  foreach port_name $port_names {
    walk_clock_tree $port_name
    foreach name [lsort [array names tree_domain]] {
      set net [$block findNet $name]
      set driver_xy {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_xy [iterm_xy $iterm]
        } else {
          lappend loads [iterm_xy $iterm]
        }
      }
      if {![llength $driver_xy] || ![llength $loads] || [llength $loads] > 2} {
        continue
      }
      lassign $driver_xy driver_x driver_y
      set far {}
      set reach 0
      foreach load $loads {
        lassign $load x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $reach} {
          set reach $distance
          set far $load
        }
      }
      if {[um $reach] > $trunk_wire_limit} {
        lappend candidates [list $name $driver_x $driver_y {*}$far [um $reach]]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate name driver_x driver_y far_x far_y reach
    set segments [expr {int(ceil($reach / $trunk_wire_limit))}]
    set target $name
    for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
      set x [um [expr {$driver_x + ($far_x - $driver_x) * $index / $segments}]]
      set y [um [expr {$driver_y + ($far_y - $driver_y) * $index / $segments}]]
      insert_buffer -net [get_nets $target] -buffer_cell BUFx16f_ASAP7_75t_$primary_vt -location [list $x $y] \
        -buffer_name clock_repeat_$repeat_count -net_name clock_repeat_net_$repeat_count
      # the old driver now drives the new net, named as given or with a number appended
      set inst [$block findInst clock_repeat_$repeat_count]
      if {$inst eq "NULL"} {
        set inst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] clock_repeat_${repeat_count}*] 0]
        set inst [$block findInst $inst]
      }
      set target [[[$inst findITerm A] getNet] getName]
      incr repeat_count
    }
    note [format "clock trunk: %s, %.1f um to its far load, %d repeaters" $name $reach [expr {$segments - 1}]]
  }
}

# One round of delay cells towards a fixed target, with the parasitics as they stand; for the global
# routing stage, which routes the new nets between rounds. Returns the number of tree inputs delayed.
proc balance_round {port_name target} {
  return [lindex [hoisted_round $port_name $target] 0]
}
