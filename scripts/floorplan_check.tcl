set odb_path build/pnr/3_3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_path $::env(CHECK_ODB)
}
read_db $odb_path
set block [ord::get_db_block]

set failures 0
proc check {ok label detail} {
  global failures
  if {$ok} {
    puts "pass  $label: $detail"
  } else {
    puts "FAIL  $label: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# targets
set aspect_target 1.6
set aspect_tolerance 0.005
set utilization_low 47.0
set utilization_high 60.0
set halo_x 2.0
set halo_y 1.08
set pin_channel 2.0
set top_layer_number 7
set chain_count 8

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
check [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}] outline \
  [format "die %.3f x %.3f um, height over width %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# utilization of standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
  [format "%.1f%%, band %.0f%% to %.0f%%" $utilization $utilization_low $utilization_high]

# macros: placed inside the core, apart, pins facing west
check [expr {[llength $macros] == 8}] "macro count" "[llength $macros] of 8"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check [expr {$inside && $fixed}] "macro placement $name" "[$inst getOrient], [$inst getPlacementStatus], inside core $inside"

  set west_pins 0
  set other_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] xMin] - [$box xMin] <= [ord::microns_to_dbu 0.1]} {
      incr west_pins
    } else {
      incr other_pins
    }
  }
  check [expr {$west_pins > 0 && $other_pins == 0}] "macro pins west $name" "$west_pins pin shapes on the west edge, $other_pins elsewhere"

}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "macro overlaps" "$overlaps pairs"

# keep-outs: no row and no standard cell within the halo, a soft blockage over each pin channel.
# global placement leaves cells off the rows until legalization, so only rows and blockages are judged there
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set halo_x_dbu [ord::microns_to_dbu $halo_x]
set halo_y_dbu [ord::microns_to_dbu $halo_y]
set slack_dbu [ord::microns_to_dbu 0.01]
proc intrudes {x0 y0 x1 y1 box} {
  return [expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x_dbu + $slack_dbu}]
  set y0 [expr {[$box yMin] - $halo_y_dbu + $slack_dbu}]
  set x1 [expr {[$box xMax] + $halo_x_dbu - $slack_dbu}]
  set y1 [expr {[$box yMax] + $halo_y_dbu - $slack_dbu}]
  set rows 0
  foreach row [$block getRows] {
    if {[intrudes $x0 $y0 $x1 $y1 [$row getBBox]]} {
      incr rows
    }
  }
  set cells 0
  if {$legalized} {
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] && [intrudes $x0 $y0 $x1 $y1 [$other getBBox]]} {
        incr cells
      }
    }
  }
  set channel 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMax] <= [$box xMin] - $halo_x_dbu + $slack_dbu \
        && [$area xMax] - [$area xMin] >= [ord::microns_to_dbu $pin_channel] - $slack_dbu \
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set channel 1
    }
  }
  set cell_text [expr {$legalized ? "$cells cells" : "cells not judged before legalization"}]
  check [expr {$rows == 0 && $cells == 0 && $channel}] "macro keep-out [$inst getName]" \
    "$rows rows and $cell_text inside the halo, pin channel blockage $channel"
}

# pins: sides and the west order
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_expected {fft_valid ifft_valid fft_block_start ifft_block_start fft_pilot ifft_pilot}
foreach bin {b0 b1} {
  foreach lane {xi xq yi yq} {
    lappend west_expected {*}[bus_bits fft_${bin}_$lane 8] {*}[bus_bits ifft_${bin}_$lane 8]
  }
}

set sides {west {} north {} south {} east {} none {}}
set bad_layers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    dict lappend sides none [list $name 0]
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_layer_number} {
        lappend bad_layers "$name on [$layer getName]"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        dict lappend sides west [list $name $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend sides east [list $name $y]
      } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend sides north [list $name $x]
      } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend sides south [list $name $x]
      } else {
        dict lappend sides none [list $name $x]
      }
    }
  }
}
proc names_along {side} {
  global sides
  set names {}
  foreach entry [lsort -integer -index 1 [dict get $sides $side]] {
    lappend names [lindex $entry 0]
  }
  return $names
}
set west_found [names_along west]
set first_miss -1
for {set i 0} {$i < max([llength $west_found], [llength $west_expected])} {incr i} {
  if {[lindex $west_found $i] ne [lindex $west_expected $i]} {
    set first_miss $i
    break
  }
}
check [expr {$first_miss < 0}] "west pin order" [expr {$first_miss < 0 ? "[llength $west_found] pins in order" : \
  "position $first_miss from the south holds [lindex $west_found $first_miss], expected [lindex $west_expected $first_miss]"}]

set north_wrong {}
foreach name [names_along north] {
  if {![string match cfg_* $name] || $name in {cfg_clk cfg_rst_n}} {
    lappend north_wrong $name
  }
}
check [expr {[llength [names_along north]] > 0 && [llength $north_wrong] == 0}] "north pins" \
  "[llength [names_along north]] pins, not configuration: [llength $north_wrong] $north_wrong"

set south_wrong {}
foreach name [names_along south] {
  if {!([regexp {^(clk|rst_n|cfg_clk|cfg_rst_n|test_mode|scan_en)$} $name] || [regexp {^scan_(in|out)\[} $name])} {
    lappend south_wrong $name
  }
}
check [expr {[llength [names_along south]] > 0 && [llength $south_wrong] == 0}] "south pins" \
  "[llength [names_along south]] pins, not clock, reset or test: [llength $south_wrong] $south_wrong"
check [expr {[llength [names_along east]] == 0}] "east pins" "[llength [names_along east]] [names_along east]"
check [expr {[llength [dict get $sides none]] == 0}] "pins off the edge" "[llength [dict get $sides none]] [dict get $sides none]"
check [expr {[llength $bad_layers] == 0}] "pin layers" "M1 to M7 only, exceptions: [llength $bad_layers] [lrange $bad_layers 0 4]"

# routing layers: supply straps end on M7 and the supply pins are M7 straps
set high_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_layer_number} {
        incr high_shapes
      }
    }
  }
  foreach wire [list [$net getWire]] {
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer_number} {
          incr high_shapes
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check [expr {$high_shapes == 0}] "routing layers" "$high_shapes wire shapes above M$top_layer_number"
check [expr {[dict keys $supply_pin_layers] eq "M7"}] "supply pins" "layers [dict keys $supply_pin_layers]"

# scan chains, traced from each scan input through buffers, flops and lockup latches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [$driver findITerm $pin]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set problem ""
  set domain ""
  set last ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "broken at [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "ends on $target"
      } elseif {$last eq "" || [string match "*first_stage*" [$last getName]]} {
        set problem "ends on [expr {$last eq "" ? "no flop" : "a synchronizer's first stage"}]"
      }
      break
    }
    if {$kind eq "lockup"} {
      set domain ""
      set net [[$target findITerm Q] getNet]
      continue
    }
    set flop_domain [clock_port $target]
    if {$domain ne "" && $flop_domain ne $domain} {
      set problem "clock changes from $domain to $flop_domain at [$target getName] without a lockup latch"
      break
    }
    set domain $flop_domain
    incr flops
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$flops > $scan_flops} {
      set problem "loops"
    }
  }
  check [expr {$problem eq ""}] "scan chain $chain" "$flops flops[expr {$problem eq "" ? "" : ", $problem"}]"
  incr chained $flops
  lappend lengths $flops
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$scan_flops > 0 && $chained == $scan_flops}] "scan coverage" "$chained of $scan_flops scan flops on a chain"
check [expr {$spread <= 1}] "scan balance" "chain lengths $lengths"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
