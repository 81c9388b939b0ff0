# Global-routing guides of the clock nets by layer, register nets and tree nets apart:
#   GUIDES_ODB   a database after global routing (build/pnr/5_1_grt.odb), which holds the guides
# A clock net is a register net when any of its loads is a flop, latch, clock gate or SRAM clock pin
# (a sequential or block master), and a tree net otherwise. A guide's length is the longer side of its
# box: on M1 to M3 the guides of a net held to M4 and above are only the gcells of its pins and the via
# stack up from them, so a layer's guide length well over M1's shows wire routed on that layer.
# Nothing here is judged: the figures go into the run records. Any clock net without guides fails it.

if {![info exists ::env(GUIDES_ODB)]} {
  error "clock_guides: GUIDES_ODB is not set"
}
read_db $::env(GUIDES_ODB)
set block [ord::get_db_block]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set count(register) 0
set count(tree) 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set kind tree
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set kind register
        break
      }
    }
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
    continue
  }
  incr count($kind)
  foreach guide $guides {
    set box [$guide getBox]
    set name [[$guide getLayer] getName]
    set key $kind,$name
    if {![info exists length($key)]} {
      set length($key) 0.0
    }
    set length($key) [expr {$length($key) + max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
  }
}
if {[llength $unguided] > 0} {
  error "clock_guides: [llength $unguided] clock nets without guides, first [lindex $unguided 0]"
}
puts "clock guides by layer, $::env(GUIDES_ODB): $count(register) register nets, $count(tree) tree nets"
puts [format "%-6s %14s %7s %14s %7s" layer "register um" share "tree um" share]
foreach kind {register tree} {
  set total($kind) 0.0
  foreach name $layers {
    if {[info exists length($kind,$name)]} {
      set total($kind) [expr {$total($kind) + $length($kind,$name)}]
    }
  }
  if {$total($kind) <= 0} {
    error "clock_guides: no guides on $kind nets"
  }
}
foreach name $layers {
  set row [list $name]
  foreach kind {register tree} {
    set value [expr {[info exists length($kind,$name)] ? $length($kind,$name) : 0.0}]
    lappend row $value [expr {100.0 * $value / $total($kind)}]
  }
  if {[lindex $row 1] > 0 || [lindex $row 3] > 0} {
    puts [format "%-6s %14.0f %6.1f%% %14.0f %6.1f%%" {*}$row]
  }
}
puts [format "%-6s %14.0f %6.1f%% %14.0f %6.1f%%" all $total(register) 100.0 $total(tree) 100.0]
