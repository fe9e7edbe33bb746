# Pool status ECO

ECO_POOL = build/adm_pool_eco
ECO_POOL_RESULTS = $(ECO_POOL)/results/asap7/adm_pool/base
ECO_TOP = build/adm_top_eco
ECO_TOP_RESULTS = $(ECO_TOP)/results/asap7/adm_top/base
ECO_SOURCES = $(shell git ls-files rtl model tb 2> /dev/null || find rtl model tb -type f)
ECO_CORES = 2
ORFS_ECO_POOL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/adm_pool/config.mk \
	WORK_HOME=$(ECO_POOL) DONT_USE_CELLS="$(DONT_USE)"
BACKEND_ECO_POOL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/common/backend.mk \
	LEVEL_CONFIG=flow/adm_pool/config.mk BACKEND_CORES=$(ECO_CORES) WORK_HOME=$(ECO_POOL) DONT_USE_CELLS="$(DONT_USE)"
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(KIT)/lib/NLDM/asap7sc7p5t_$(group))) build/macros/fakeregfile_128x64_slow.lib

.PHONY: eco-src pool-eco-synth pool-eco-start pool-eco-patch pool-eco-final pool-eco-abstract top-eco-gds eco

eco: pool-eco-abstract top-eco-gds

# Patched copy of the sources and the ECO levels' design files
eco-src:
	@$(STAGE) eco src --inputs eco/apply.sh eco/designs.py eco/rtl.patch eco/model.patch eco/tb.patch \
	  designs/adm_pool.json designs/adm_top.json $(ECO_SOURCES) \
	  --outputs build/eco/src/rtl/adm_pool.sv build/eco/designs/adm_pool_eco.json build/eco/designs/adm_top_eco.json \
	  -- sh -c "eco/apply.sh build/eco/src && python3 eco/designs.py build/eco/src build/eco/designs"

# Patched pool, synthesized as the released one
pool-eco-synth: eco-src macros
	@$(STAGE) adm_pool_eco synth --after eco/src macros/views \
	  --inputs flow/common/rtl_files.py constraints/adm_pool.func.sdc flow/common/settings.mk flow/adm_pool/config.mk \
	  --outputs $(ECO_POOL_RESULTS)/1_2_yosys.v \
	  -- env RTL_DIR=build/eco/src/rtl $(ORFS_ECO_POOL) clean_synth synth

# Released pool's final database as the start
pool-eco-start: pool-final
	@$(STAGE) adm_pool_eco start --after adm_pool/final \
	  --outputs $(ECO_POOL_RESULTS)/5_route.odb $(ECO_POOL_RESULTS)/5_route.sdc $(ECO_POOL_RESULTS)/start.spef \
	  -- sh -c "mkdir -p $(ECO_POOL_RESULTS) && cp $(call RESULTS,adm_pool)/6_final.odb $(ECO_POOL_RESULTS)/5_route.odb \
	  && cp $(call RESULTS,adm_pool)/6_final.sdc $(ECO_POOL_RESULTS)/5_route.sdc \
	  && cp $(call RESULTS,adm_pool)/6_final.spef $(ECO_POOL_RESULTS)/start.spef"

# Changed registers and their new gates, ranked by released arrivals
pool-eco-patch: pool-eco-synth pool-eco-start
	@$(STAGE) adm_pool_eco arrivals --after adm_pool_eco/start \
	  --inputs flow/eco/arrivals.tcl \
	  --outputs $(ECO_POOL)/released_arrivals.txt \
	  -- $(ORFS_ECO_POOL) run RUN_SCRIPT=flow/eco/arrivals.tcl RUN_LOG_NAME_STEM=eco_arrivals CORNERS=slow \
	  ADM_ECO_ARRIVALS=$(ECO_POOL)/released_arrivals.txt
	@$(STAGE) adm_pool_eco patch --after adm_pool_eco/synth adm_pool_eco/arrivals \
	  --inputs flow/eco/cone_patch.py \
	  --outputs $(ECO_POOL)/patch.json \
	  -- python3 flow/eco/cone_patch.py --released $(call RESULTS,adm_pool)/6_final.v \
	  --patched $(ECO_POOL_RESULTS)/1_2_yosys.v --liberty $(ECO_LIBERTY) \
	  --arrivals $(ECO_POOL)/released_arrivals.txt --out $(ECO_POOL)/patch.json

# ORFS's finish steps on the start copy: the fill step's hook applies the
# patch, then the final SDC, the report with extraction, and the GDS
pool-eco-final: pool-eco-patch
	@$(STAGE) adm_pool_eco final --after adm_pool_eco/patch \
	  --inputs flow/eco/apply_patch.tcl flow/common/eco_route.tcl $(call BACKEND_INPUTS,adm_pool) \
	  --outputs $(ECO_POOL_RESULTS)/6_final.odb $(ECO_POOL_RESULTS)/6_final.gds $(ECO_POOL_RESULTS)/6_final.v \
	  $(ECO_POOL_RESULTS)/6_final.spef \
	  -- $(BACKEND_ECO_POOL) POST_DENSITY_FILL_TCL=flow/eco/apply_patch.tcl ADM_ECO_PATCH=$(ECO_POOL)/patch.json \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds

ECO_VIEW = $(ORFS_ECO_POOL) run RUN_SCRIPT=flow/common/abstract.tcl ADM_VIEW_STAGE=6_final
pool-eco-abstract: pool-eco-final
	@$(STAGE) adm_pool_eco view_slow --after adm_pool_eco/final \
	  --inputs flow/common/abstract.tcl constraints/adm_pool.func.sdc \
	  --outputs $(ECO_POOL_RESULTS)/adm_pool_slow.lib $(ECO_POOL_RESULTS)/adm_pool.lef \
	  -- $(ECO_VIEW) RUN_LOG_NAME_STEM=6_view_slow CORNERS=slow
	@$(STAGE) adm_pool_eco view_typical --after adm_pool_eco/final \
	  --inputs flow/common/abstract.tcl constraints/adm_pool.func.sdc \
	  --outputs $(ECO_POOL_RESULTS)/adm_pool_typical.lib \
	  -- $(ECO_VIEW) RUN_LOG_NAME_STEM=6_view_typical CORNERS=typical
	@$(STAGE) adm_pool_eco view_fast --after adm_pool_eco/final \
	  --inputs flow/common/abstract.tcl constraints/adm_pool.func.sdc \
	  --outputs $(ECO_POOL_RESULTS)/adm_pool_fast.lib \
	  -- $(ECO_VIEW) RUN_LOG_NAME_STEM=6_view_fast CORNERS=fast

# The top's released database streamed again with the ECO'd pool's GDS
# Only the merge runs: the top's 6_final.odb, DEF, netlist, SPEF and SDC are
# copied unchanged, and the pipe's GDS is the released one.
top-eco-gds: pool-eco-final top-final
	@$(STAGE) adm_top_eco gds --after adm_top/final adm_pool_eco/final \
	  --outputs $(ECO_TOP_RESULTS)/6_final.gds \
	  -- sh -c "rm -rf $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/objects && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/logs/asap7/adm_top/base \
	  && cp $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc,$(call RESULTS,adm_top)/$(file)) $(ECO_TOP_RESULTS)/ \
	  && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/common/backend.mk \
	  LEVEL_CONFIG=flow/adm_top/config.mk BACKEND_CORES=$(ECO_CORES) WORK_HOME=$(ECO_TOP) DONT_USE_CELLS=\"$(DONT_USE)\" \
	  ADDITIONAL_GDS=\"$(call RESULTS,adm_pipe)/6_final.gds $(ECO_POOL_RESULTS)/6_final.gds\" do-gds"
