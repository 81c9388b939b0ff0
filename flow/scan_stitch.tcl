# scan chains stitched by clock-gate group and placed location, eight of near-equal length; the groups are
# the clusters of flow/clock_gate_clones.tcl, one clone or one ungated cluster each

set scan_chains 8
set scan_strip_um 4.0
set scan_group_strip_um 30.0
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# the net behind an input port's buffer, or the port net itself
proc buffered_input {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc flop_record {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $inst $x $y]
}

# serpentine through horizontal strips, south to north
proc serpentine {records strip_dbu} {
  set keyed {}
  foreach record $records {
    lassign $record inst x y
    set strip [expr {$y / $strip_dbu}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $record]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# scan flops by clock domain
set domain_flops(clk) {}
set domain_flops(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists domain_flops($source)]} {
    error "scan flop [$inst getName] is clocked from '$source', not from clk or cfg_clk"
  }
  lappend domain_flops($source) [flop_record $inst]
}
set core_count [llength $domain_flops(clk)]
set config_count [llength $domain_flops(cfg_clk)]
set total [expr {$core_count + $config_count}]
puts "scan: $core_count flops on clk, $config_count on cfg_clk"

# chain lengths differ by one at most; the last chain takes every cfg_clk flop ahead of a lockup latch
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length($chain) [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
set last [expr {$scan_chains - 1}]
if {$config_count > $length($last)} {
  error "scan: $config_count cfg_clk flops do not fit in one chain of $length($last)"
}

# the clock gate behind a flop's clock pin, or "free" for a flop on the ungated tree
proc gate_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return free
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return free
}

# the clk flops in one order: clock-gate group by clock-gate group, each group by location inside it,
# so that consecutive flops share a branch of the clock tree and a shift link sees no spread between
# branches; the groups follow a serpentine over their centres, and the chains are consecutive pieces
set strip_dbu [ord::microns_to_dbu $scan_strip_um]
set group_strip_dbu [ord::microns_to_dbu $scan_group_strip_um]
set group_names {}
foreach record $domain_flops(clk) {
  set group [gate_group [lindex $record 0]]
  if {![info exists group_flops($group)]} {
    set group_flops($group) {}
    lappend group_names $group
  }
  lappend group_flops($group) $record
}
# the ungated flops in clusters of the clock gates' bounds (flow/clock_gate_clones.tcl), so that their
# links stay inside one leaf of the tree as well
if {[info exists group_flops(free)]} {
  set free_records $group_flops(free)
  unset group_flops(free)
  set group_names [lsearch -all -inline -not -exact $group_names free]
  set index 0
  foreach cluster [location_clusters $free_records $clone_sinks [ord::microns_to_dbu $clone_span]] {
    set group_flops(free_$index) $cluster
    lappend group_names free_$index
    incr index
  }
  puts "scan: [llength $free_records] ungated flops in $index clusters"
}
set group_records {}
foreach group $group_names {
  set sum_x 0
  set sum_y 0
  foreach record $group_flops($group) {
    incr sum_x [lindex $record 1]
    incr sum_y [lindex $record 2]
  }
  set count [llength $group_flops($group)]
  lappend group_records [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set core_order {}
foreach group_record [serpentine $group_records $group_strip_dbu] {
  lappend core_order {*}[serpentine $group_flops([lindex $group_record 0]) $strip_dbu]
}
puts "scan: [llength $group_names] clock-gate and location groups among the clk flops"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core_length [expr {$chain == $last ? $length($chain) - $config_count : $length($chain)}]
  set order($chain) [lrange $core_order $start [expr {$start + $core_length - 1}]]
  incr start $core_length
  set config_part($chain) {}
  if {$chain == $last} {
    set config_part($chain) [serpentine $domain_flops(cfg_clk) $strip_dbu]
  }
}

# a chain never ends on a synchronizer's first stage
proc first_stage {record} {
  return [string match "*first_stage*" [[lindex $record 0] getName]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set part order
  set members [set ${part}($chain)]
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [first_stage [lindex $members $index]]} {
    incr index -1
  }
  if {$index < [llength $members] - 1} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
    set ${part}($chain) $members
  }
}

set enable_net [buffered_input scan_en]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$primary_vt]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set chain_file [open $pnr_dir/scan_chains.txt w]
puts $chain_file "# scan chains by clock-gate group and placed location, scan_in\[i\] to scan_out\[i\]; every flop inverts (SI to QN)"

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# port buffers sit at their pins, so that the long wire into the core is an inner net that repair can buffer
proc place_at_port {inst port} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  place_near $inst $x $y
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at_port $in_buffer "scan_in\[$chain\]"
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set scan_net [new_net "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $scan_net
  set elements {}
  set previous ""
  foreach part {config_part order} {
    set members [set ${part}($chain)]
    if {$part eq "order" && [llength $members] && $previous ne ""} {
      # the clk part starts behind a latch that is open while cfg_clk is low, and the chain ends on a clk flop
      # as functional mode times scan_out against clk
      lassign $previous previous_inst x y
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      place_near $lockup $x $y
      [$lockup findITerm D] connect $scan_net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set scan_net [new_net "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $scan_net
      lappend elements "[$lockup getName] lockup"
    }
    foreach record $members {
      set inst [lindex $record 0]
      [$inst findITerm SI] connect $scan_net
      [$inst findITerm SE] connect $enable_net
      set scan_net [[$inst findITerm QN] getNet]
      if {$scan_net eq "NULL"} {
        set scan_net [new_net "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $scan_net
      }
      set domain [expr {$part eq "order" ? "clk" : "cfg_clk"}]
      lappend elements "[$inst getName] $domain"
      set previous $record
    }
  }

  # the tie that held scan_out low gives way to a port buffer
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_at_port $out_buffer "scan_out\[$chain\]"
  [$out_buffer findITerm A] connect $scan_net
  [$out_buffer findITerm Y] connect $out_net

  set flops [llength [lsearch -all -not $elements "* lockup"]]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockups [expr {[llength $elements] - $flops}]"
  foreach element $elements {
    puts $chain_file "  $element"
  }
  puts "scan: chain $chain, $flops flops"
}
close $chain_file

