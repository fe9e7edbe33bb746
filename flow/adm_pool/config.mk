# adm_pool flow settings

export DESIGN_NAME = adm_pool
export DESIGN_NICKNAME = adm_pool
MACROS = fakeregfile_128x64

include flow/common/settings.mk

export VERILOG_FILES = $(shell python3 flow/common/rtl_files.py adm_pool)
export SDC_FILE = constraints/adm_pool.func.sdc

# Synthesis
# The pool status is computed from the occupancy adders of u_check in the same
# cycle. Flat synthesis maps both as one cone, and with the hierarchy kept
# that path missed by 75 ps at placement.
export SYNTH_HIERARCHICAL = 0

# Floorplan
export PRE_FLOORPLAN_TCL = flow/adm_pool/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/adm_pool/macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/adm_pool/pins.tcl
