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

.PHONY: all macros check-macros
all: pipe-place pool-place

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
	  --inputs flow/common/floorplan.tcl flow/common/scan.tcl flow/common/pdn.tcl \
	  flow/adm_$*/floorplan.tcl flow/adm_$*/macros.tcl \
	  --outputs $(call RESULTS,adm_$*)/2_floorplan.odb \
	  -- $(call ORFS,adm_$*) do-floorplan

%-place: %-floorplan
	@$(STAGE) adm_$* place --after adm_$*/floorplan \
	  --inputs flow/adm_$*/pins.tcl flow/common/detail_place.tcl \
	  --outputs $(call RESULTS,adm_$*)/3_place.odb \
	  -- $(call ORFS,adm_$*) do-place
	@$(STAGE) adm_$* place_report --after adm_$*/place --inputs flow/common/report_place.tcl \
	  --outputs build/adm_$*/reports/asap7/adm_$*/base/3_place_timing.rpt \
	  -- $(call ORFS,adm_$*) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
include tests/checks.mk
