export DESIGN_NAME = snowfinch_mce
export PLATFORM = asap7

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources
ifneq ($(wildcard $(project_root)/design.json),)
  rtl_files := $(shell python3 -c "import json; print(' '.join(json.load(open('$(project_root)/design.json'))['files']))")
  export VERILOG_FILES = $(addprefix $(project_root)/,$(rtl_files))
else
  export VERILOG_FILES = $(sort $(wildcard $(project_root)/rtl/*.sv))
endif
export SDC_FILE = $(project_root)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# kit macros
macro_names = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(macro_names),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(macro_names),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(project_root)/flow/synth_keep.tcl

# constants on the register file's ports, such as the engines' fixed address bits, are pushed into the kept module
export SYNTH_OPT_HIER = 1
