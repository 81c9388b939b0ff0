source flow/setup.tcl

load_stage $pnr_dir/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# each DFFHQN becomes the SDFH of the same drive and flavour, under the same name
# odb's swapMaster wants identical pins, so the flop is rebuilt and its connections carried over
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[string match "DFF*" $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# flops with an asynchronous reset have no scan twin and stay out of the chains
puts "scan swap: $swapped flops replaced, [llength $kept] left as they are"
foreach entry $kept {
  puts "  not scanned: $entry"
}
if {$swapped == 0} {
  error "scan swap found no DFFHQN flop"
}

global_connect
write_db $pnr_dir/2_3_scan.odb
