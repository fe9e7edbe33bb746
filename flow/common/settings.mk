# Common ORFS settings of the partitions

export PLATFORM = asap7
KIT = $(FLOW_HOME)/platforms/asap7
MACRO_VIEWS = build/macros

# Repeatable runs
export NUM_CORES = 4
export OR_SEED = 1
export SYNTH_REPEATABLE_BUILD = 1

# Synthesis at the slow corner
# LVT comes first because the first flavour gives the flops and the clock
# buffers. The stock adder map (FAx1, HAxp5) is slow in this kit, so adders
# are left to ABC, which maps once, for delay.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Macro views
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro)_slow.lib)

# Analysis corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro)_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(MACRO_VIEWS)/$(macro)_typical.lib)
export CORNERS = slow fast

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = flow/common/scan.tcl
export PDN_TCL = flow/common/pdn.tcl
export POST_PDN_TCL = flow/common/pdn_post.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/common/detail_place.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
