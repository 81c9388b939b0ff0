# slow and fast views as two corners, the SRAMs' typical view in both; a stage that judges a limit given
# at TT (the ECO's clock transitions) adds the typical corner by setting flow_corners first
# views are named by release, because the kit's RVT FF SIMPLE view also lies under a second name
set flow_corners {slow SS fast FF}
proc read_corner_views {} {
  global platform_dir sram_masters vt_tags flow_corners
  suppress_message STA 1212
  define_corners {*}[dict keys $flow_corners]
  foreach {corner process} $flow_corners {
    foreach vt $vt_tags {
      foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib*]
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc load_corner_stage {odb} {
  global platform_dir
  read_db $odb
  read_corner_views
  restrict_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc constraints/func.sdc
}

proc count_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# worst setup and hold at each corner
proc report_corner_slack {printer} {
  foreach corner {slow fast} {
    $printer [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# late arrival of the rising clock edge at every register and macro clock pin, by clock and corner
proc report_clock_arrivals {printer} {
  set block [ord::get_db_block]
  set pins [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins [$iterm getName /]]
        }
      }
    }
  }
  array set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        set key $clock,$corner
        set time [sta::time_sta_ui [$path arrival]]
        if {![info exists latest($key,$pin)] || $time > $latest($key,$pin)} {
          set latest($key,$pin) $time
        }
      }
    }
    $paths finish
  }
  foreach name [array names latest] {
    regexp {^([^,]+,[^,]+),(.*)$} $name -> key pin
    lappend arrivals($key) $latest($name)
  }
  foreach key [lsort [array names arrivals]] {
    lassign [split $key ,] clock corner
    set values $arrivals($key)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    $printer [format "clock %s %s: %d sinks, arrival min %.1f max %.1f mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
