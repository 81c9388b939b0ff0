yosys -import

read_verilog $::env(FLOW_NETLIST)
hierarchy -top snowfinch_mce

# record where the register file sits, its cells keep that prefix once flattened
set regfile [tee -q -s result.string select -list t:mce_regfile]
if {[llength $regfile] != 1} {
  error "expected one mce_regfile instance, found [llength $regfile]"
}
set record [open $::env(FLOW_REGFILE_RECORD) w]
puts $record [lindex [split [lindex $regfile 0] /] 1]
close $record

# the placer and resizer see one flat netlist, repair_design skips nets inside a kept module
setattr -mod -unset keep_hierarchy *
flatten
write_verilog -noattr $::env(FLOW_FLAT_NETLIST)
