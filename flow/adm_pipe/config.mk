# adm_pipe flow settings

export DESIGN_NAME = adm_pipe
export DESIGN_NICKNAME = adm_pipe
MACROS = fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28

include flow/common/settings.mk

export VERILOG_FILES = $(shell python3 flow/common/rtl_files.py adm_pipe)
export SDC_FILE = constraints/adm_pipe.func.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = flow/adm_pipe/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/adm_pipe/macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/adm_pipe/pins.tcl
