# keep the register file as one module, so its port nets can be reported after layout
set regfile_modules [tee -q -s result.string select -list-mod mce_regfile*]
if {[llength $regfile_modules] == 0} {
  error "no mce_regfile module in the design"
}
foreach module $regfile_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# slang names each elaborated module after its instance path
if {[llength $regfile_modules] == 1} {
  set elaborated [lindex $regfile_modules 0]
  yosys rename $elaborated mce_regfile
  chtype -map $elaborated mce_regfile
}

# the wide adds and the engines' multiplies are mapped alone, so that the mapper keeps their
# parallel-prefix carry networks (see rtl/mce_fast_add.sv); flow/flatten.tcl flattens them after synthesis
set arithmetic_modules [tee -q -s result.string select -list-mod mce_fast_add* mce_fast_mul*]
if {[llength $arithmetic_modules] == 0} {
  error "no mce_fast_add or mce_fast_mul module in the design"
}
foreach module $arithmetic_modules {
  setattr -mod -set keep_hierarchy 1 $module
}
