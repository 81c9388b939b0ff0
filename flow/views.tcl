source flow/setup.tcl
set_thread_count 4

set views_odb $pnr_dir/final.odb
if {[info exists ::env(VIEWS_ODB)]} {
  set views_odb $::env(VIEWS_ODB)
}
set views_dir $pnr_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# a placed database has neither a clock tree nor wires, so it can only be timed with ideal clocks
# and parasitics estimated from placement
set views_routed 1
if {[info exists ::env(VIEWS_ROUTED)]} {
  set views_routed $::env(VIEWS_ROUTED)
}

set views_corners {slow SS fast FF typical TT}

proc read_corner_views {corner} {
  global platform_dir sram_masters vt_tags views_corners
  set process [dict get $views_corners $corner]
  suppress_message STA 1212
  foreach vt $vt_tags {
    # the platform's releases, FF has a newer SIMPLE_RVT file beside them
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
    }
  }
  # the SRAMs have a typical view only, read at every corner
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

proc load_corner {corner} {
  global views_odb views_dir views_routed platform_dir
  read_db $views_odb
  read_corner_views $corner
  source $platform_dir/setRC.tcl
  if {$views_routed} {
    read_spef $views_dir/snowfinch_mce_$corner.spef
  } else {
    estimate_parasitics -placement
  }
}

proc read_mode_sdc {sdc} {
  global views_routed
  if {$views_routed} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$views_routed} {
    set_propagated_clock [all_clocks]
  }
}
