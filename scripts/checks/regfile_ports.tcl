source scripts/checks/results.tcl

set threads 4
if {[info exists ::env(CHECK_THREADS)]} {
  set threads $::env(CHECK_THREADS)
}
set_thread_count $threads
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set modes {func constraints/func.sdc shift constraints/shift.sdc}
set corners {slow SS fast FF typical TT}
set ports {read0 read1 read2 read3 read4 read5 read6 read7 write0 write1 write2 write3}

# Every mode and corner is timed in an openroad session of its own, started from this script with
# REGFILE_SESSION set, because a second SDC can't replace the first and several corners in one
# session mix their clock latencies. The driver below only reads what each session writes.
if {![info exists ::env(REGFILE_SESSION)]} {
  results_open regfile_ports
  if {![info exists ::env(CHECK_ODB)]} {
    check_fail regfile_ports "CHECK_ODB names no database"
  }
  set odb_path $::env(CHECK_ODB)
  foreach path [list $odb_path constraints/func.sdc constraints/shift.sdc $platform_dir/setRC.tcl] {
    if {![file exists $path]} {
      check_fail regfile_ports "missing $path"
    }
  }
  if {[auto_execok openroad] eq ""} {
    check_fail regfile_ports "openroad is not on the path"
  }

  # parasitics: the hand-off SPEF of each corner, estimates only where asked for, before routing
  set spef_dir build/pnr/views
  if {[info exists ::env(CHECK_SPEF_DIR)]} {
    set spef_dir $::env(CHECK_SPEF_DIR)
  }
  set estimate [expr {[info exists ::env(CHECK_ESTIMATE_PARASITICS)] && $::env(CHECK_ESTIMATE_PARASITICS) eq "1"}]
  dict for {corner process} $corners {
    set spef $spef_dir/snowfinch_mce_$corner.spef
    if {[file exists $spef]} {
      dict set parasitics $corner $spef
    } elseif {$estimate} {
      dict set parasitics $corner estimate
    } else {
      check_fail regfile_ports_$corner "missing $spef, and CHECK_ESTIMATE_PARASITICS is not 1"
    }
  }

  # a port without a timed path is a check that cannot run, never a pass
  set failures {}
  proc flush_failures {} {
    global failures result_lines
    foreach failure $failures {
      lassign $failure key message
      puts "FAIL   $key: $message"
      lappend result_lines [list $key - - FAIL]
    }
    set failures {}
  }

  # sessions, one at a time
  set session_dir [file rootname $result_file]
  file mkdir $session_dir
  set notes {}
  set started [clock seconds]
  foreach {mode sdc} $modes {
    dict for {corner process} $corners {
      set session $session_dir/${mode}_$corner
      file delete -force $session.txt
      set ::env(REGFILE_SESSION) [list $mode $sdc $corner $process [dict get $parasitics $corner] $session.txt]
      set begun [clock seconds]
      catch {exec openroad -no_init -exit -threads $threads [info script] >& $session.log}
      unset ::env(REGFILE_SESSION)
      set seconds [expr {[clock seconds] - $begun}]
      if {![file exists $session.txt]} {
        catch {exec grep -m 3 -E {^(Error|\[ERROR)} $session.log} errors
        flush_failures
        check_fail regfile_ports_${mode}_$corner "the session ended after $seconds s without figures, see $session.log: $errors"
      }

      set lines [open $session.txt]
      foreach line [split [string trim [read $lines]] \n] {
        set fields [lassign $line kind]
        switch $kind {
          note {
            if {[lindex $fields 0] ni $notes} {
              lappend notes [lindex $fields 0]
              puts "note   $mode $corner: [lindex $fields 0]"
            }
          }
          fail {
            lassign $fields port message
            set key regfile_${port}_${mode}_$corner
            if {$port eq "-"} {
              flush_failures
              check_fail regfile_ports_${mode}_$corner $message
            }
            lappend failures [list $key $message]
          }
          untimed {
            lassign $fields port check reason
            target regfile_${port}_${check}_${mode}_$corner - none - "not timed: $reason"
          }
          slack {
            lassign $fields port check slack start end
            target regfile_${port}_${check}_${mode}_$corner $slack min 0 "ps, from $start to $end"
          }
        }
      }
      close $lines
      puts "note   $mode $corner: session took $seconds s"
    }
  }
  puts "note   run time [expr {[clock seconds] - $started}] s for [expr {[llength $modes] / 2 * [dict size $corners]}] sessions"

  if {[llength $failures]} {
    set last [lindex $failures end]
    set failures [lrange $failures 0 end-1]
    flush_failures
    check_fail {*}$last
  }
  results_close
}

lassign $::env(REGFILE_SESSION) mode sdc corner process parasitics session_file
set session_lines {}
proc session_write {} {
  global session_file session_lines
  set out [open $session_file w]
  puts $out [join $session_lines \n]
  close $out
}
proc session_fail {port message} {
  global session_lines
  lappend session_lines [list fail $port $message]
  session_write
  exit 2
}
proc session_note {text} {
  global session_lines
  lappend session_lines [list note $text]
}

# views of the corner; the SRAMs have a typical view only, which serves every corner
read_db $::env(CHECK_ODB)
suppress_message STA 1212
foreach flavour {L R SL} {
  # named by release, because the kit's RVT FF SIMPLE view also lies under a second name
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release.lib*]
    if {[llength $library] != 1} {
      session_fail - "no $group ${flavour}VT library of release $release for $process"
    }
    read_liberty $library
  }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the SDC goes first, so that its loads are timed with the parasitics read after it
if {$parasitics ne "estimate"} {
  if {[catch {read_spef $parasitics} message]} {
    session_fail - "$parasitics cannot be read ($message), see [file rootname $session_file].log"
  }
  session_note "parasitics from $parasitics"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  session_note "parasitics estimated from the global routes, which stand in for extraction only before routing"
} else {
  estimate_parasitics -placement
  session_note "parasitics estimated from placement, which stands in for extraction only before routing"
}

# Synthesis flattens the register file but keeps each port net under one of three names, taken from
# whichever side drives it or owns the bus: the register file's own port (update_engines.file.read_data_3[7]),
# the parent's bus (update_engines.file_write_data[53] is bit 5 of write port 2), or the engine's port
# (update_engines.unit[1].core.write_enable_0 is write port 2, since engine e owns write ports 2e and 2e+1
# and read ports 4e to 4e+3). Bits that synthesis tied off or merged with an identical port have no net.
set regfile update_engines.file.
set widths {address 5 data 24 enable 1}
set block [ord::get_db_block]
set port_nets {}
set port_kinds {}
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[regexp {^update_engines\.file\.(read|write)_(address|data|enable)_(\d)(\[\d+\])?$} $name -> side kind number]} {
    set port $side$number
  } elseif {[regexp {^update_engines\.file_(read|write)_(address|data|enable)\[(\d+)\]$} $name -> side kind index]} {
    set port $side[expr {$index / [dict get $widths $kind]}]
  } elseif {[regexp {^update_engines\.unit\[(\d)\]\.core\.(read|write)_(address|data|enable)_(\d)(\[\d+\])?$} \
      $name -> engine side kind number]} {
    set port $side[expr {$engine * ($side eq "read" ? 4 : 2) + $number}]
  } else {
    continue
  }
  dict lappend port_nets $port $net
  dict set port_kinds $port $kind 1
}

proc in_regfile {inst} {
  global regfile
  return [expr {[string first $regfile [string map {\\ ""} [$inst getName]]] == 0}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The pins of register file cells on a port net, followed through the buffers and inverters that
# placement and hold repair put on the net, since those cells carry no register file name. Scan inputs
# are left out, because the chains were stitched across the port nets after synthesis.
proc regfile_iterms {net} {
  set iterms {}
  set visited [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[in_regfile $inst]} {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [[$iterm getMTerm] getName] ni {SI SE}} {
          lappend iterms $iterm
        }
        continue
      }
      if {![is_buffer $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $visited $next]} {
          dict set visited $next 1
          lappend queue $next
        }
      }
    }
  }
  return $iterms
}

set covered {}
set found {}
foreach port $ports {
  set pins {}
  set nets {}
  if {[dict exists $port_nets $port]} {
    set nets [dict get $port_nets $port]
  }
  foreach net $nets {
    foreach iterm [regfile_iterms $net] {
      set name [$iterm getName /]
      if {$name ni $pins} {
        lappend pins $name
      }
      dict set covered $name 1
    }
  }
  set port_pins($port) [expr {[llength $pins] ? [get_pins $pins] : {}}]
  lappend found "$port [llength $nets]/[llength $pins]"
}
session_note "port nets/register file pins: [join $found {, }]"

set partial {}
foreach port $ports {
  set absent {}
  foreach kind [expr {[string match read* $port] ? {address data} : {enable address data}}] {
    if {![dict exists $port_kinds $port $kind]} {
      lappend absent $kind
    }
  }
  if {[llength $absent]} {
    lappend partial "$port ([join $absent {, }])"
  }
}
if {[llength $partial]} {
  session_note "no net under the port's own name, because synthesis tied the bits off or merged them with an identical port: [join $partial {, }]"
}

# inputs from outside under no port name; core_reset, whose net lost its name, is expected among them
proc root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[in_regfile $inst] || [string match TIE* [[$inst getMaster] getName]]} {
      return ""
    }
    if {![is_buffer $inst]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set unnamed {}
foreach inst [$block getInsts] {
  if {![in_regfile $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE} || $net eq "NULL"
        || [$net getSigType] ne "SIGNAL" || [dict exists $covered [$iterm getName /]]} {
      continue
    }
    set root [root_net $net]
    if {$root ne ""} {
      dict set unnamed [$root getName] 1
    }
  }
}
if {[dict size $unnamed]} {
  session_note "[dict size $unnamed] nets from outside the register file under no port name, such as [lrange [dict keys $unnamed] 0 4]"
}

# worst path through each port, setup and hold
foreach port $ports {
  if {[llength $port_pins($port)] == 0} {
    lappend session_lines [list fail $port "no net of the port was found"]
    continue
  }
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -through $port_pins($port) -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst ne ""} {
      lappend session_lines [list slack $port $check {*}$worst]
      continue
    }
    set loose [find_timing_paths -through $port_pins($port) -path_delay $side -unconstrained -group_path_count 1]
    if {[llength $loose]} {
      set end [lindex $loose 0]
      set reason "the port's paths reach no $check check in this mode, such as\
        [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    } else {
      set reason "no clocked path reaches the port in this mode, since OpenSTA passes no clock edge through a clock gate whose test enable is held high"
    }
    # shift mode selects the scan input of every flop, so nothing through a port is captured there;
    # that is reported, and only a timed path would be judged
    if {$mode eq "shift"} {
      lappend session_lines [list untimed $port $check $reason]
    } else {
      lappend session_lines [list fail ${port}_$check $reason]
    }
  }
}
session_write
