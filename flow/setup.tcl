set_thread_count 8

set build_dir build
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set synth_dir $build_dir/flow/results/asap7/snowfinch_mce/base
set pnr_dir $build_dir/pnr
set report_dir $pnr_dir/reports
file mkdir $pnr_dir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}

# threshold flavours, the first one gives taps, ties and fill
set vt_tags {L R SL}
if {[info exists ::env(FLOW_VT_TAGS)]} {
  set vt_tags $::env(FLOW_VT_TAGS)
}
set primary_vt [lindex $vt_tags 0]

# slow corner views
proc read_slow_views {} {
  global platform_dir sram_masters vt_tags
  suppress_message STA 1212
  foreach vt $vt_tags {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# cells kept out of optimization, the same list as synthesis
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

proc read_synth_netlist {} {
  global platform_dir vt_tags sram_masters pnr_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_slow_views
  read_verilog $pnr_dir/1_synth_flat.v
  link_design snowfinch_mce
  restrict_cells
}

proc load_stage {odb} {
  global platform_dir
  read_db $odb
  read_slow_views
  restrict_cells
  source $platform_dir/setRC.tcl
  read_sdc constraints/func.sdc
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# macro keep-out, shared by the row cut and the tap insertion
set macro_halo_x 2.0
set macro_halo_y 1.08

# the register file instance, as recorded when the netlist was flattened
proc regfile_prefix {} {
  global pnr_dir
  set record [open $pnr_dir/regfile_instance.txt]
  set prefix [string trim [read $record]]
  close $record
  return $prefix.
}

proc in_regfile {name prefix} {
  return [expr {[string first $prefix $name] == 0}]
}

# cells by class and threshold flavour, macro area, and the register file's boundary nets
proc report_cells {printer} {
  global cell_area macro_area
  set block [ord::get_db_block]
  array set class_count {}
  array set vt_count {}
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set class macro
      set macro_area [expr {$macro_area + $area}]
    } else {
      switch -glob $name {
        TAPCELL* { set class tap }
        TIE* { set class tie }
        ICG* { set class clock_gate }
        DFF* - SDF* - ASYNC_DFF* - DHL* - DLL* { set class flop }
        BUF* - HB* { set class buffer }
        INV* { set class inverter }
        default { set class logic }
      }
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        incr vt_count($vt)
      }
    }
    incr class_count($class)
  }
  foreach class [lsort [array names class_count]] {
    $printer [format "cells %-10s %6d" $class $class_count($class)]
  }
  $printer [format "cells total      %6d standard cells, %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]
  foreach vt [lsort [array names vt_count]] {
    $printer [format "flavour %-3s %6d (%.1f%%)" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
  }

  set prefix [regfile_prefix]
  set boundary 0
  set inside 0
  foreach net [$block getNets] {
    set within 0
    set outside 0
    foreach iterm [$net getITerms] {
      if {[in_regfile [[$iterm getInst] getName] $prefix]} {
        set within 1
      } else {
        set outside 1
      }
    }
    if {$within && ($outside || [llength [$net getBTerms]])} {
      incr boundary
    }
  }
  foreach inst [$block getInsts] {
    if {[in_regfile [$inst getName] $prefix]} {
      incr inside
    }
  }
  $printer "register file: $inside cells under [string trimright $prefix .], $boundary boundary nets"
}
