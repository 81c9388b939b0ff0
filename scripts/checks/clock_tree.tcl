source scripts/checks/results.tcl

results_open clock_tree
if {![info exists ::env(CHECK_ODB)]} {
  check_fail clock_tree "CHECK_ODB names no database"
}
set odb_path $::env(CHECK_ODB)
set spef_dir build/pnr/views
if {[info exists ::env(CHECK_SPEF_DIR)]} {
  set spef_dir $::env(CHECK_SPEF_DIR)
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach path [list $odb_path constraints/func.sdc $platform_dir/setRC.tcl] {
  if {![file exists $path]} {
    check_fail clock_tree "missing $path"
  }
}

# views by corner; the SRAMs have a typical view only, which serves every corner
set corners {slow SS fast FF typical TT}
set sram_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
read_db $odb_path
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach flavour {L R SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set libraries [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib*]
      if {[llength $libraries] == 0} {
        check_fail clock_tree "no $group ${flavour}VT library for $process"
      }
      foreach library $libraries {
        read_liberty -corner $corner $library
      }
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}
source $platform_dir/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Arrivals are nominal: the derates of the SDC would scale every arrival alike and say nothing of the tree.
unset_timing_derate

# parasitics: extracted when every corner has its SPEF, else estimated from placement
set missing {}
dict for {corner process} $corners {
  if {![file exists $spef_dir/snowfinch_mce_$corner.spef]} {
    lappend missing $corner
  }
}
if {[llength $missing] == 0} {
  dict for {corner process} $corners {
    read_spef -corner $corner $spef_dir/snowfinch_mce_$corner.spef
  }
  set parasitics "extracted ($spef_dir)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF in $spef_dir for [join $missing {, }])"
}
puts "note   parasitics $parasitics"

# buffers and inverters on the clock networks, followed from each clock port through buffers,
# inverters and clock gates; with none there is no tree yet
set block [ord::get_db_block]
set tree_cells 0
set pending {}
foreach clock [all_clocks] {
  set bterm [$block findBTerm [get_name $clock]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
array set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [info exists seen([$inst getName])]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master_name]} {
      continue
    }
    set seen([$inst getName]) 1
    if {![string match ICG* $master_name]} {
      incr tree_cells
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    check_fail clock_tree "clock $name has no port of its name"
  }
  puts "note   clock $name: the port net drives [llength [[$bterm getNet] getITerms]] pins"
}
if {$tree_cells == 0} {
  puts "note   no buffer or inverter on any clock network, so there is no clock tree and the figures are of the unbuffered nets"
} else {
  puts "note   $tree_cells buffers and inverters on the clock networks"
}

# register and macro clock pins
set sinks [all_registers -clock_pins]
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks $pin
      incr macro_pins
    }
  }
}
puts "note   [llength $sinks] clock pins, $macro_pins of them on macros"
if {$macro_pins == 0} {
  check_fail clock_tree "no macro clock pin found"
}

# latest rising arrival at each pin, by clock and corner
sta::worst_slack -max
set tags 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      set time [sta::time_sta_ui [$path arrival]]
      set pin_key $clock,$corner,[get_full_name $pin]
      if {![info exists latest($pin_key)] || $time > $latest($pin_key)} {
        set latest($pin_key) $time
      }
      incr tags
    }
  }
  $paths finish
}
if {$tags == 0} {
  check_fail clock_tree "no clock arrival at any of [llength $sinks] clock pins"
}
foreach pin_key [array names latest] {
  lassign [split $pin_key ,] clock corner
  lappend arrivals($clock,$corner) $latest($pin_key)
}

# the tree's targets: clk spread at the slow corner, and clock transitions at the typical one
set clk_spread_limit 50.0
set clock_slew_limit 60.0

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  foreach corner [dict keys $corners] {
    if {![info exists arrivals($clock,$corner)]} {
      check_fail clock_skew_$clock "no arrival for clock $clock at corner $corner"
    }
    set values $arrivals($clock,$corner)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set detail "ps, [llength $values] pins, parasitics [lindex $parasitics 0], [expr {$tree_cells ? "tree built" : "no tree"}]"
    if {$clock eq "clk" && $corner eq "slow"} {
      target clock_skew_${clock}_$corner [expr {$high - $low}] max $clk_spread_limit $detail
    } else {
      target clock_skew_${clock}_$corner [expr {$high - $low}] none - $detail
    }
    if {$clock eq "clk" && $corner eq "slow"} {
      target clock_insertion_mean_${clock}_$corner $mean none - "$detail; release 1.1 (release_04): 490 ps"
    } else {
      target clock_insertion_mean_${clock}_$corner $mean none - $detail
    }
    target clock_insertion_max_${clock}_$corner $high none - $detail
  }
}

# clock transitions at the typical corner. The limit is the specification's, on clock pins: every
# register, latch, clock-gate and macro clock pin is read, each pin's rising and falling slew of that corner
# alone, and held to it. The pins of the tree's buffers and the clock gates' outputs are counted too, as a
# figure. (A limit set by set_max_transition -clock_path and read back from report_check_types was used
# first: this OpenSTA applied it to no pin, so that check counted none of the 14 cfg_clk pins that sign-off
# found over 60 ps on the layout of signoff_02.) The pins of the tree's buffers and the clock gates'
# outputs are held to the same limit since release 1.2: the plan sizes the tree so that every pin of the
# clock network stays within it.
set tree_pins {}
set gate_pins {}
foreach name [array names seen] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {![$iterm isOutputSignal] && [$mterm getSigType] ne "CLOCK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      check_fail clock_slew "no timing pin for [$iterm getName]"
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
      lappend gate_pins $pin
    } else {
      lappend tree_pins $pin
    }
  }
}
# the clock pins: registers, latches and macros, and the clock gates' clock inputs, each once
set clock_pins {}
foreach pin [concat $sinks $gate_pins] {
  set name [get_full_name $pin]
  if {![info exists listed($name)]} {
    set listed($name) 1
    lappend clock_pins $pin
  }
}
array set typical_keys {-corner typical}
set typical_scenes [sta::parse_scenes_or_all typical_keys]
proc typical_slew {pin} {
  global typical_scenes
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [string trim [$vertex slew_scenes_string $edge $typical_scenes max 0 2]]
      if {![string is double -strict $text]} {
        check_fail clock_slew "unparsed slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}
file mkdir build/checks
set slew_report [open build/checks/clock_slew_typical.txt w]
puts $slew_report "clock pins and clock tree pins over $clock_slew_limit ps at TT (kind, pin, worst of rise and fall, ps)"
foreach kind {clock_pin tree_pin} pins [list $clock_pins $tree_pins] {
  set over($kind) 0
  set worst($kind) 0.0
  set worst_pin($kind) -
  foreach pin $pins {
    set slew [typical_slew $pin]
    if {$slew > $clock_slew_limit} {
      incr over($kind)
      puts $slew_report [format "%s %s %.1f" $kind [get_full_name $pin] $slew]
    }
    if {$slew > $worst($kind)} {
      set worst($kind) $slew
      set worst_pin($kind) [get_full_name $pin]
    }
  }
}
close $slew_report
if {![llength $clock_pins]} {
  check_fail clock_slew "no clock pin to read"
}
target clock_slew_pins_over_typical $over(clock_pin) max 0 \
  [format "of %d register, latch, clock-gate and macro clock pins over %.0f ps at TT (worst %.1f ps at %s)" \
    [llength $clock_pins] $clock_slew_limit $worst(clock_pin) $worst_pin(clock_pin)]
target clock_slew_tree_pins_over_typical $over(tree_pin) max 0 \
  [format "of %d pins of the tree's buffers and clock gates over %.0f ps at TT (worst %.1f ps at %s)" \
    [llength $tree_pins] $clock_slew_limit $worst(tree_pin) $worst_pin(tree_pin)]

results_close
