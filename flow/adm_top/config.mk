# adm_top flow settings

export DESIGN_NAME = adm_top
export DESIGN_NICKNAME = adm_top
MACROS =

include flow/common/settings.mk

export VERILOG_FILES = $(shell python3 flow/common/rtl_files.py adm_top)
export SDC_FILE = constraints/adm_top.func.sdc

# Synthesis
# The partitions are black boxes, so the top's netlist needs no partition
# views. The top's own logic is flat.
export SYNTH_BLACKBOXES = adm_pipe adm_pool
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = flow/adm_top/synth.tcl

# Partition views, estimates from the placed partitions
# Synthesis reads only the memory views, which the partitions' RTL names,
# so that the top's netlist can be built before any partition is placed.
PARTITIONS = adm_pipe adm_pool
VIEWS = $(foreach partition,$(PARTITIONS),build/$(partition)/results/asap7/$(partition)/base/$(partition))
ifeq ($(TOP_STAGE),synth)
export ADDITIONAL_LIBS = $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28,$(MACRO_VIEWS)/$(macro)_slow.lib)
else
export ADDITIONAL_LEFS = $(foreach view,$(VIEWS),$(view).lef)
export ADDITIONAL_LIBS = $(foreach view,$(VIEWS),$(view)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach view,$(VIEWS),$(view)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach view,$(VIEWS),$(view)_fast.lib)
endif

# Floorplan
# Signals route up to M7, and M8 and M9 hold only the supply mesh.
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = flow/adm_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/adm_top/macros.tcl
export PDN_TCL = flow/adm_top/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = flow/adm_top/pins.tcl
export PRE_DETAIL_PLACE_TCL = flow/adm_top/detail_place.tcl

# Scan chains of the top, one for each clock domain
# The synchronizer flops stay off the chains, so that no chain runs through
# or ends on a first stage.
export SCAN_CHAINS = core_clk:scan_in[5]:scan_out[5] ahb_clk:scan_in[6]:scan_out[6]
export SCAN_EXCLUDE = *u_sync.* *u_ahb_reset_sync.*
