# Bisoke-ADM build

export FLOW_HOME ?= /opt/orfs/flow
KIT = $(FLOW_HOME)/platforms/asap7
MACROS = fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28
STAGE = python3 flow/stage.py

# The platform sets DONT_USE_CELLS itself, so the list is given here on the
# command line. DFFHQx4 has no scan twin. ICG is left out of the list, so that
# the clock gates of the RTL can be sized.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) DONT_USE_CELLS="$(DONT_USE)"
RESULTS = build/$(1)/results/asap7/$(1)/base

.PHONY: all macros check-macros top-synth top-floorplan top-bumps ci-flow ci-flow-odb pictures picture-assembled
all: top-place

# Memory views
macros:
	@$(STAGE) macros views --inputs macros/make_liberty.py macros/views.py \
	  $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef) \
	  --outputs $(foreach macro,$(MACROS),$(foreach corner,slow typical fast,build/macros/$(macro)_$(corner).lib)) \
	  -- python3 macros/make_liberty.py --out build/macros

check-macros: macros
	python3 macros/check_views.py --libs build/macros

# Partition stages, for pipe and pool
%-synth: macros
	@$(STAGE) adm_$* synth --after macros/views \
	  --inputs $(shell python3 flow/common/rtl_files.py adm_$*) flow/common/rtl_files.py \
	  constraints/adm_$*.func.sdc flow/common/settings.mk flow/adm_$*/config.mk \
	  --outputs $(call RESULTS,adm_$*)/1_synth.odb \
	  -- $(call ORFS,adm_$*) clean_synth synth

%-floorplan: %-synth
	@$(STAGE) adm_$* floorplan --after adm_$*/synth \
	  --inputs flow/common/floorplan.tcl flow/common/scan.tcl flow/common/pdn.tcl flow/common/pdn_post.tcl \
	  flow/adm_$*/floorplan.tcl flow/adm_$*/macros.tcl \
	  --outputs $(call RESULTS,adm_$*)/2_floorplan.odb \
	  -- $(call ORFS,adm_$*) do-floorplan

%-place: %-floorplan
	@$(STAGE) adm_$* place --after adm_$*/floorplan \
	  --inputs flow/adm_$*/pins.tcl flow/common/scan_stitch.tcl flow/common/detail_place.tcl $(wildcard flow/adm_$*/detail_place.tcl) \
	  --outputs $(call RESULTS,adm_$*)/3_place.odb \
	  -- $(call ORFS,adm_$*) do-place
	@$(STAGE) adm_$* place_report --after adm_$*/place --inputs flow/common/report_place.tcl \
	  --outputs build/adm_$*/reports/asap7/adm_$*/base/3_place_timing.rpt \
	  -- $(call ORFS,adm_$*) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# Back-end stages, from the clock tree to the GDS
# flow/common/backend.mk adds the clock tree, routing and GDS settings to the
# level's own, so that a change there reruns only these stages.
CORES_adm_pipe = 8
CORES_adm_pool = 4
CORES_adm_top = 8
BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/common/backend.mk \
	LEVEL_CONFIG=flow/$(1)/config.mk BACKEND_CORES=$(CORES_$(1)) WORK_HOME=build/$(1) DONT_USE_CELLS="$(DONT_USE)"
BACKEND_INPUTS = flow/common/backend.mk $(wildcard flow/$(1)/backend.mk)

%-cts: %-place
	@$(STAGE) adm_$* cts --after adm_$*/place \
	  --inputs $(call BACKEND_INPUTS,adm_$*) flow/common/cts_pre.tcl flow/common/cts_post.tcl \
	  $(wildcard flow/adm_$*/cts*.tcl flow/adm_$*/branch*.tcl) $(CLOCK_EDIT_cts_adm_$*) constraints/adm_$*.func.sdc \
	  --outputs $(call RESULTS,adm_$*)/4_cts.odb \
	  -- $(call BACKEND,adm_$*) do-cts

%-grt: %-cts
	@$(STAGE) adm_$* grt --after adm_$*/cts --inputs $(call BACKEND_INPUTS,adm_$*) $(wildcard flow/adm_$*/fastroute.tcl flow/adm_$*/grt_post.tcl) \
	  --outputs $(call RESULTS,adm_$*)/5_1_grt.odb \
	  -- $(call BACKEND,adm_$*) do-5_1_grt

%-route: %-grt
	@$(STAGE) adm_$* route --after adm_$*/grt --inputs $(call BACKEND_INPUTS,adm_$*) \
	  --outputs $(call RESULTS,adm_$*)/5_route.odb \
	  -- $(call BACKEND,adm_$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The levels whose tree or final stage pad clocks read the common clock
# procedures (flow/common/clock_edit.tcl). They are named for each level
# and stage, so that the others keep their keys.
CLOCK_EDIT_cts_adm_top = flow/common/clock_edit.tcl
CLOCK_EDIT_final_adm_top = flow/common/clock_edit.tcl
CLOCK_EDIT_final_adm_pipe = flow/common/clock_edit.tcl

# The top's final stage runs its database changes in sessions of their own,
# each with at most one detailed route: the branch trim and port ECO (ORFS's
# fill step with flow/adm_top/final_eco.tcl as its hook), the tap match and
# hold round (flow/adm_top/final_hold.tcl), the slew repair of long wires
# (flow/adm_top/final_slew.tcl), the clock's route with its corridors clear
# and the held signal nets' route away from it, up to three rounds on the
# shorts that the routes leave (flow/adm_top/final_fix.tcl), then ORFS's
# final report and GDS. ORFS's run goal takes one script a call,
# so each session is a call of its own.
TOP_ORFS = $(call BACKEND,adm_top)
TOP_FIX = run RUN_SCRIPT=flow/adm_top/final_fix.tcl RUN_LOG_NAME_STEM=6_2_fix_$(1) ADM_FIX_STEP=$(1)
FINAL_COMMAND_adm_top = bash -c '$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc \
	&& $(TOP_ORFS) run RUN_SCRIPT=flow/adm_top/final_hold.tcl RUN_LOG_NAME_STEM=6_1_hold \
	&& $(TOP_ORFS) run RUN_SCRIPT=flow/adm_top/final_slew.tcl RUN_LOG_NAME_STEM=6_1_slew \
	&& $(TOP_ORFS) do-6_final.sdc $(call TOP_FIX,clock) && $(TOP_ORFS) $(call TOP_FIX,held) \
	&& $(TOP_ORFS) $(call TOP_FIX,1) && $(TOP_ORFS) $(call TOP_FIX,2) && $(TOP_ORFS) $(call TOP_FIX,3) \
	&& $(TOP_ORFS) do-6_report elapsed do-gds'

# The pool's final stage repairs slew on its extracted wires as the pipe's
# does (flow/common/eco_timing.tcl, with the pipe's settings of
# flow/adm_pipe/backend.mk). On the pool with the 260 ps tree, one BUFx10
# from placement drove scan_en to 67 flops across u_stats, u_check and the
# adjust registers, and sign-off read 0.3754 ns of slew at 43 of them
# against 0.32 ns. The settings are given here, not in a backend.mk of the
# pool's, so that its earlier back-end stages keep their keys.
FINAL_HOOK_adm_pool = ADM_ECO_TIMING=1 ADM_ECO_SETUP_MARGIN_PS=5 ADM_ECO_CLOCK_SLEW_PS=66 ADM_ECO_SLEW_MARGIN=5

# The pipe's final stage wraps the ECO in its own hook. It is given here,
# not in flow/adm_pipe/backend.mk, so that the pipe's earlier back-end
# stages keep their keys.
FINAL_HOOK_adm_pipe = POST_DENSITY_FILL_TCL=flow/adm_pipe/final_eco.tcl

%-final: %-route
	@$(STAGE) adm_$* final --after adm_$*/route --inputs $(call BACKEND_INPUTS,adm_$*) \
	  flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_timing.tcl flow/common/eco_extract.tcl $(wildcard flow/adm_$*/final*.tcl flow/adm_$*/eco*.tcl flow/adm_$*/branch*.tcl) \
	  $(CLOCK_EDIT_final_adm_$*) \
	  --outputs $(call RESULTS,adm_$*)/6_final.odb $(call RESULTS,adm_$*)/6_final.gds \
	  -- $(or $(FINAL_COMMAND_adm_$*),$(call BACKEND,adm_$*) $(FINAL_HOOK_adm_$*) do-finish do-gds)

# Partition views for the top, one session for each corner
# The views come from the routed partition with its extracted parasitics.
# The netlist, SPEF and SDC of the hand-off are the final stage's own.
VIEW = $(call ORFS,adm_$(1)) run RUN_SCRIPT=flow/common/abstract.tcl ADM_VIEW_STAGE=6_final
%-abstract: %-final
	@$(STAGE) adm_$* view_slow --after adm_$*/final \
	  --inputs flow/common/abstract.tcl constraints/adm_$*.func.sdc \
	  --outputs $(call RESULTS,adm_$*)/adm_$*_slow.lib $(call RESULTS,adm_$*)/adm_$*.lef \
	  $(foreach file,6_final.v 6_final.spef 6_final.sdc,$(call RESULTS,adm_$*)/$(file)) \
	  -- $(call VIEW,$*) RUN_LOG_NAME_STEM=6_view_slow CORNERS=slow
	@$(STAGE) adm_$* view_typical --after adm_$*/final \
	  --inputs flow/common/abstract.tcl constraints/adm_$*.func.sdc \
	  --outputs $(call RESULTS,adm_$*)/adm_$*_typical.lib \
	  -- $(call VIEW,$*) RUN_LOG_NAME_STEM=6_view_typical CORNERS=typical
	@$(STAGE) adm_$* view_fast --after adm_$*/final \
	  --inputs flow/common/abstract.tcl constraints/adm_$*.func.sdc \
	  --outputs $(call RESULTS,adm_$*)/adm_$*_fast.lib \
	  -- $(call VIEW,$*) RUN_LOG_NAME_STEM=6_view_fast CORNERS=fast

# Top synthesis, with the partitions as black boxes
top-synth: macros
	@$(STAGE) adm_top synth --after macros/views \
	  --inputs $(shell python3 flow/common/rtl_files.py adm_top) flow/common/rtl_files.py \
	  constraints/adm_top.func.sdc flow/common/settings.mk flow/adm_top/config.mk flow/adm_top/synth.tcl \
	  --outputs $(call RESULTS,adm_top)/1_2_yosys.v \
	  -- $(call ORFS,adm_top) TOP_STAGE=synth clean_synth do-yosys-canonicalize do-yosys

# Top floorplan on the partition views
top-floorplan: top-synth pipe-abstract pool-abstract
	@$(STAGE) adm_top floorplan \
	  --after adm_top/synth adm_pipe/view_slow adm_pipe/view_fast adm_pool/view_slow adm_pool/view_fast \
	  --inputs flow/adm_top/floorplan.tcl flow/adm_top/plan.tcl flow/adm_top/macros.tcl \
	  flow/adm_top/check_pins.tcl flow/adm_top/pdn.tcl flow/common/scan.tcl \
	  --outputs $(call RESULTS,adm_top)/2_floorplan.odb \
	  -- $(call ORFS,adm_top) do-1_synth do-floorplan

# Bumps of the top for the drop analysis, from its power grid
top-bumps: top-floorplan
	@BUMPS_ODB=$(call RESULTS,adm_top)/2_floorplan.odb BUMPS_TOML=signoff/adm_top.bumps.toml \
	  openroad -no_init -no_splash -exit flow/adm_top/bumps.tcl | grep "^bumps:"

# Pipe through global placement, held to its constraints, macros and supplies
# Only this stage takes CI's thread count, so that the stages that it shares
# with the main flow keep their keys.
CI_FLOW_CORES ?= 4
ci-flow: pipe-floorplan
	@$(STAGE) adm_pipe global_place --after adm_pipe/floorplan --inputs flow/adm_pipe/pins.tcl flow/common/scan_stitch.tcl \
	  --outputs $(call RESULTS,adm_pipe)/3_3_place_gp.odb \
	  -- $(call ORFS,adm_pipe) NUM_CORES=$(CI_FLOW_CORES) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@log=build/adm_pipe/check_flow.log; \
	$(call ORFS,adm_pipe) run RUN_SCRIPT=flow/common/check_flow.tcl RUN_LOG_NAME_STEM=3_check_flow > $$log 2>&1; \
	status=$$?; \
	grep "^check_flow:" $$log; \
	if [ $$status -ne 0 ] || ! grep -qx "check_flow: PASS" $$log; then \
	  echo "ci-flow: FAIL, see $$log"; \
	  exit 1; \
	fi

ci-flow-odb:
	@echo $(call RESULTS,adm_pipe)/3_3_place_gp.odb

# Placement pictures for the run records
PYTHON_EXE ?= python3
pictures:
	@for level in adm_pipe adm_pool adm_top; do \
	  PICTURE_ODB=$(call RESULTS,$$level)/3_place.odb PICTURE_BOXES=build/$$level/picture_boxes.txt \
	    openroad -no_init -no_splash -exit flow/common/picture.tcl | grep "^picture:" && \
	  $(PYTHON_EXE) flow/common/picture.py build/$$level/picture_boxes.txt runs/$${level}_place.png || exit 1; \
	done

# Picture of the assembled block from the final databases, for the README
picture-assembled:
	@PICTURE_ODB=$(call RESULTS,adm_top)/6_final.odb PICTURE_BOXES=build/adm_top/assembled_boxes.txt \
	  openroad -no_init -no_splash -exit flow/common/picture_assembled.tcl | grep "^picture:" && \
	$(PYTHON_EXE) flow/common/picture.py build/adm_top/assembled_boxes.txt runs/adm_block.png --width 1000

# Pictures of the top's pipe taps from the final database, for the records:
# the clock's wires by layer, other nets' M7 wires, the M7 stripes and the
# partitions' clock pins
picture-clock:
	@for side in west:126.5,99.5,136.5,125.5 east:200.5,99.5,210.5,125.5; do \
	  name=$${side%%:*}; window=$$(echo $${side#*:} | tr , ' '); \
	  PICTURE_ODB=$(call RESULTS,adm_top)/6_final.odb PICTURE_BOXES=build/adm_top/clock_$$name.txt PICTURE_WINDOW="$$window" \
	    openroad -no_init -no_splash -exit flow/common/picture_clock.tcl | grep "^picture:" && \
	  $(PYTHON_EXE) flow/common/picture.py build/adm_top/clock_$$name.txt runs/clock_tap_$$name.png --width 400 || exit 1; \
	done

include tests/checks.mk
include tests/layout_checks.mk
include tests/ir_sum.mk
include tests/flat_timing.mk
include tests/signoff.mk
include flow/handoff.mk

# Continuous integration
.PHONY: ci
ci:
	@tests/ci.sh
