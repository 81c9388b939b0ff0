# Clock tree and hold buffers of one database, read with the three corners:
#   REPORT_ODB          the database
#   REPORT_PARASITICS   a folder with snowfinch_mce_{slow,fast,typical}.spef, or "placement" or "global_routing"
#   REPORT_OUT          the report (text); beside it REPORT_OUT.kinds.tsv, each instance's kind for the power split
# For each clock domain (a clock port's ungated part, or one clock gate with the registers it drives): its
# sinks, their box, the spread and centre of their rising arrivals at SS (no derate, as the own clock-tree
# check reads them), and the tree levels below it with nets, fanout, wire load at SS and worst transition
# at TT. Then the tree pins over 60 ps at TT, and the hold buffers by kind (signal wire by layer
# comes from the sign-off command's routing figures).
# Nothing here is judged: the figures go into the run records.

foreach name {REPORT_ODB REPORT_PARASITICS REPORT_OUT} {
  if {![info exists ::env($name)]} {
    error "report_clock: $name is not set"
  }
}
source flow/setup.tcl
set odb_path $::env(REPORT_ODB)
set parasitics $::env(REPORT_PARASITICS)
set out [open $::env(REPORT_OUT) w]
proc say {text} {
  global out
  puts $out $text
}

set corners {slow SS fast FF typical TT}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
read_db $odb_path
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt $vt_tags {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib*]
      if {[llength $files] != 1} {
        error "report_clock: no single $group ${vt}VT library for $process"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  dict for {corner process} $corners {
    set spef $parasitics/snowfinch_mce_$corner.spef
    if {![file exists $spef]} {
      error "report_clock: no $spef"
    }
    read_spef -corner $corner $spef
  }
}
set block [ord::get_db_block]
say "clock tree report of $odb_path, parasitics: $parasitics"
say "arrivals: latest rising clock arrival at SS without derate; transitions: worst rise or fall at TT"

proc latest_arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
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
        error "report_clock: unparsed slew '$text' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}
proc iterm_pin {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "report_clock: no timing pin for [$iterm getName]"
  }
  return $pin
}
sta::worst_slack -max

# the walk: each clock net gets its domain and its level below the domain's root
array set net_domain {}
array set net_level {}
array set domain_sinks {}
array set domain_entry {}
set domains {}
set tree_insts {}
set gate_insts {}
foreach clock {clk cfg_clk} {
  set root [[$block findBTerm $clock] getNet]
  set pending [list [list $root $clock 0]]
  lappend domains $clock
  set domain_sinks($clock) {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net domain level
    set name [$net getName]
    if {[info exists net_domain($name)]} {
      continue
    }
    set net_domain($name) $domain
    set net_level($name) $level
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock]} {
        lappend domain_sinks($domain) $iterm
      } elseif {[string match ICG* $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gate_insts $inst
          set gate [$inst getName]
          lappend domains $gate
          set domain_sinks($gate) {}
          set domain_entry($gate) $iterm
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend pending [list $gated $gate 0]
          }
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        lappend tree_insts $inst
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $domain [expr {$level + 1}]]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend domain_sinks($domain) $iterm
      }
    }
  }
}

# domains
set domain_rows {}
array set level_rows {}
foreach domain $domains {
  set sinks $domain_sinks($domain)
  if {![llength $sinks]} {
    continue
  }
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set arrival [latest_arrival [iterm_pin $iterm] slow]
    if {$arrival eq ""} {
      error "report_clock: no clock arrival at [$iterm getName]"
    }
    lappend arrivals [list $arrival [$iterm getName]]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set low [lindex $arrivals 0 0]
  set high [lindex $arrivals end 0]
  set box [format "%.1f x %.1f" [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
  lappend domain_rows [list $domain [llength $sinks] $box [expr {$high - $low}] [expr {($high + $low) / 2.0}] \
    $low $high [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}

# levels: nets of each domain by level, fanout, wire load at SS, worst transition at TT on the net's pins
array set level_nets {}
foreach name [array names net_domain] {
  set net [$block findNet $name]
  set sta_net [sta::find_net $name]
  set fanout 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr fanout
    }
    set worst [expr {max($worst, [typical_slew [iterm_pin $iterm]])}]
  }
  set wire [expr {[$sta_net wire_capacitance slow max] * 1e15}]
  set key $net_domain($name),$net_level($name)
  lappend level_nets($key) [list $name $fanout $wire $worst]
}

say ""
say "== clock domains, by the spread of their own sinks (the 40 widest, then every domain of 100 sinks or more)"
say [format "%-58s %6s %14s %8s %8s %8s %8s" domain sinks "box um" spread centre first last]
set shown {}
set index 0
foreach row [lsort -real -decreasing -index 3 $domain_rows] {
  lassign $row domain count box spread centre low high
  if {$index < 40 || $count >= 100} {
    say [format "%-58s %6d %14s %8.1f %8.1f %8.1f %8.1f" $domain $count $box $spread $centre $low $high]
  }
  incr index
}
# the registers' and macros' extremes on clk, and the domains that hold them
set clk_low {}
set clk_high {}
foreach row $domain_rows {
  lassign $row domain count box spread centre low high low_pin high_pin
  set root $domain
  if {$domain ne "clk" && $domain ne "cfg_clk"} {
    set root $net_domain([[[[$block findInst $domain] findITerm CLK] getNet] getName])
  }
  if {$root ne "clk"} {
    continue
  }
  if {![llength $clk_low] || $low < [lindex $clk_low 0]} {
    set clk_low [list $low $domain $low_pin]
  }
  if {![llength $clk_high] || $high > [lindex $clk_high 0]} {
    set clk_high [list $high $domain $high_pin]
  }
}
say ""
say [format "clk at SS: earliest %.1f ps (%s, %s), latest %.1f ps (%s, %s), spread %.1f ps" \
  [lindex $clk_low 0] [lindex $clk_low 1] [lindex $clk_low 2] [lindex $clk_high 0] [lindex $clk_high 1] \
  [lindex $clk_high 2] [expr {[lindex $clk_high 0] - [lindex $clk_low 0]}]]
set centres {}
foreach row $domain_rows {
  lappend centres [lindex $row 4]
}
say [format "domain centres at SS: %d domains from %.1f to %.1f ps; own spreads up to %.1f ps" [llength $domain_rows] \
  [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres] \
  [tcl::mathfunc::max {*}[lmap row $domain_rows {lindex $row 3}]]]

say ""
say "== tree levels of the domains with 100 sinks or more, and of the two domains that hold clk's extremes"
say [format "%-58s %5s %5s %10s %10s %12s" domain level nets "max fanout" "max wire fF" "worst TT ps"]
set listed [lsort -unique [concat [lmap row $domain_rows {expr {[lindex $row 1] >= 100 ? [lindex $row 0] : ""}}] \
  [list [lindex $clk_low 1] [lindex $clk_high 1]]]]
foreach domain $listed {
  if {$domain eq ""} {
    continue
  }
  for {set level 0} {[info exists level_nets($domain,$level)]} {incr level} {
    set nets $level_nets($domain,$level)
    say [format "%-58s %5d %5d %10d %10.1f %12.1f" $domain $level [llength $nets] \
      [tcl::mathfunc::max {*}[lmap n $nets {lindex $n 1}]] [tcl::mathfunc::max {*}[lmap n $nets {lindex $n 2}]] \
      [tcl::mathfunc::max {*}[lmap n $nets {lindex $n 3}]]]
  }
}

# pins of the tree's buffers and the clock gates over 60 ps at TT, by domain and level of the net they sit on
say ""
say "== pins of tree buffers and clock gates over 60 ps at TT"
set slow_pins 0
set slow_by {}
array set slow_count {}
array set slow_net {}
foreach inst [concat $tree_insts $gate_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[string match ICG* [[$inst getMaster] getName]] && ![$iterm isOutputSignal] && [$mterm getName] ne "CLK"} {
      continue
    }
    set slew [typical_slew [iterm_pin $iterm]]
    if {$slew > 60.0} {
      incr slow_pins
      set name [[$iterm getNet] getName]
      set key "$net_domain($name) level $net_level($name)"
      if {![info exists slow_count($key)]} {
        set slow_count($key) [list 0 0.0]
      }
      lassign $slow_count($key) count worst
      set slow_count($key) [list [incr count] [expr {max($worst, $slew)}]]
      set slow_net($name) 1
    }
  }
}
say "tree cells [llength $tree_insts], clock gates [llength $gate_insts], pins over 60 ps: $slow_pins"
foreach key [lsort [array names slow_count]] {
  lassign $slow_count($key) count worst
  say [format "  %-70s %4d pins, worst %.1f ps" $key $count $worst]
}
say "nets with such pins (driver, fanout, wire load at SS, box of the net's pins):"
foreach name [lsort [array names slow_net]] {
  set net [$block findNet $name]
  set driver -
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set driver "port [$bterm getName]"
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  say [format "  %-50s %-45s %4d %7.1f fF %6.1f x %6.1f um" $name $driver [expr {[llength [$net getITerms]] - 1}] \
    [expr {[[sta::find_net $name] wire_capacitance slow max] * 1e15}] \
    [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}

# hold buffers: repair's (hold*) and the ECO's delay cells, by what they feed
proc feeds {net depth} {
  set kinds {}
  if {$depth > 40} {
    return {functional}
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend kinds shift
    } else {
      lappend kinds functional
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds sram
    } elseif {[regexp {^(BUF|HB)} $master_name] && [regexp {^(hold|eco_)} [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend kinds {*}[feeds [$output getNet] [expr {$depth + 1}]]
      }
    } elseif {[regexp {^(BUF|HB)} $master_name] && [string match scan_out_buffer* [$inst getName]]} {
      lappend kinds shift
    } elseif {$pin eq "SI" || [string match scan_lockup* [$inst getName]]} {
      lappend kinds shift
    } else {
      lappend kinds functional
    }
  }
  return [lsort -unique $kinds]
}
array set hold_kind {}
set hold_total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_total
  set output [$inst findITerm Y]
  set kinds [expr {[$output getNet] eq "NULL" ? "unconnected" : [join [feeds [$output getNet] 0] +]}]
  incr hold_kind($kinds)
}
say ""
say "== hold buffers (repair's hold* cells) by what they feed: $hold_total"
foreach kind [lsort [array names hold_kind]] {
  say [format "  %-30s %6d" $kind $hold_kind($kind)]
}

# each instance's kind, for the power split
set kinds [open $::env(REPORT_OUT).kinds.tsv w]
puts $kinds "instance\tkind"
array set tree_names {}
foreach inst $tree_insts {
  set tree_names([$inst getName]) clock_tree
}
foreach inst $gate_insts {
  set tree_names([$inst getName]) clock_gate
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[info exists tree_names($name)]} {
    set kind $tree_names($name)
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold_buffer
  } elseif {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $master_name]} {
    set kind register
  } elseif {[regexp {^(TAP|FILL|DECAP)} $master_name]} {
    set kind physical
  } else {
    set kind combinational
  }
  puts $kinds "$name\t$kind"
}
close $kinds
close $out
puts "report_clock: wrote $::env(REPORT_OUT)"
