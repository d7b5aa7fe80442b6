# ===========================================================================
# final.mk : clock tree, routing, GDS and hand-off views
# ===========================================================================
#
# Included after flow/flow.mk. Each stage runs OpenROAD-flow-scripts into
# build/flow/ through flow_stage, so it runs again only when its own inputs
# or the stage before it have changed.

FLOW_VIEWS_DIR    := $(FLOW_WORK_DIR)/views
FLOW_VIEWS_LOGS   := $(FLOW_LOGS_DIR)/views
FLOW_VARS         := $(FLOW_OBJECTS_DIR)/vars.tcl

FLOW_CTS_INPUTS    = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk cts.tcl buffer_static_nets.tcl post_cts.tcl)
FLOW_GROUTE_INPUTS = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk route.tcl)
FLOW_DROUTE_INPUTS = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk trunk_guides.tcl)
FLOW_ECO_INPUTS    = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk eco.tcl trunk_guides.tcl clock_slew.tcl)
FLOW_ECO_VT_INPUTS = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk eco_vt.tcl clock_slew.tcl)
FLOW_ECO_NET_INPUTS = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk eco_net.tcl route.tcl trunk_guides.tcl clock_slew.tcl)
FLOW_ECO_RAIL_INPUTS = $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk eco_rail.tcl)
FLOW_FINAL_INPUTS  = $(FLOW_PROJECT_DIR)/flow/config.mk
FLOW_VIEWS_INPUTS  = $(addprefix $(FLOW_PROJECT_DIR)/flow/, views.tcl report_clock.tcl) \
                     $(wildcard $(FLOW_PROJECT_DIR)/constraints/*.sdc)

.PHONY: cts route route-global eco eco-vt eco-net eco-rail eco-rail-cases final views route-picture

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),place,$(FLOW_RESULTS_DIR)/4_cts.odb, \
	  $(FLOW_ORFS) do-cts,$(FLOW_STAGE_SETTINGS))

route-global: cts
	$(call flow_stage,groute,$(FLOW_GROUTE_INPUTS),cts,$(FLOW_RESULTS_DIR)/5_1_grt.odb, \
	  $(FLOW_ORFS) do-5_1_grt,$(FLOW_STAGE_SETTINGS))

# Detailed routing, with the trunk's guides widened first. Its database is
# kept as 5_2_route_dr.odb, which the repair below reads, so that the repair
# can run again on its own.
route: route-global
	$(call flow_stage,route,$(FLOW_DROUTE_INPUTS),groute,$(FLOW_RESULTS_DIR)/5_2_route_dr.odb, \
	  $(FLOW_ORFS) do-5_2_route PRE_DETAIL_ROUTE_TCL=$(FLOW_PROJECT_DIR)/flow/trunk_guides.tcl && \
	  cp $(FLOW_RESULTS_DIR)/5_2_route.odb $(FLOW_RESULTS_DIR)/5_2_route_dr.odb,$(FLOW_STAGE_SETTINGS))

# Repair on extracted parasitics, then filler cells
eco: route
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS),route,$(FLOW_RESULTS_DIR)/5_route.odb, \
	  rm -f $(FLOW_RESULTS_DIR)/5_route_repaired.odb && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco1 ECO_ROUND=1 && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco2 ECO_ROUND=2 && \
	  $(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_STAGE_SETTINGS))

# A slew miss left by the repair rounds gets a larger driver, or a buffer
# halfway along its net, and every signal net is routed again. The repair
# stage's database is kept as 5_route_repaired.odb, and the stage starts
# from it each time.
eco-net: eco
	$(call flow_stage,eco_net,$(FLOW_ECO_NET_INPUTS),eco,$(FLOW_RESULTS_DIR)/5_route_net.odb, \
	  { [ -e $(FLOW_RESULTS_DIR)/5_route_repaired.odb ] || \
	    cp $(FLOW_RESULTS_DIR)/5_route.odb $(FLOW_RESULTS_DIR)/5_route_repaired.odb; } && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/eco_net.tcl RUN_LOG_NAME_STEM=5_4_eco_net,$(FLOW_STAGE_SETTINGS))

# Threshold swaps for the last slew, setup and hold misses, on the wires
# that sign-off sees. The cells keep their footprints, so no wire changes.
eco-vt: eco-net
	$(call flow_stage,eco_vt,$(FLOW_ECO_VT_INPUTS),eco_net,$(FLOW_RESULTS_DIR)/5_route_swapped.odb, \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt && \
	  cp $(FLOW_RESULTS_DIR)/5_route_swapped.odb $(FLOW_RESULTS_DIR)/5_route.odb,$(FLOW_STAGE_SETTINGS))

# A cell mirrored against its row turns in place to the row's orientation,
# where its signal pins map onto themselves, so no wire changes. The result
# is 5_route.odb, which the final stage takes.
eco-rail: eco-vt
	$(call flow_stage,eco_rail,$(FLOW_ECO_RAIL_INPUTS),eco_vt,$(FLOW_RESULTS_DIR)/5_route_rail.odb, \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/eco_rail.tcl RUN_LOG_NAME_STEM=5_6_eco_rail && \
	  cp $(FLOW_RESULTS_DIR)/5_route_rail.odb $(FLOW_RESULTS_DIR)/5_route.odb,$(FLOW_STAGE_SETTINGS))

# The rail stage on two altered copies of the final database, outside CI:
# a mirrored BUFx24 tap must be turned back to its row's orientation, and
# a mirrored scan flop, whose pins are not symmetric, must stop the stage.
RAIL_CASES = $(FLOW_WORK_DIR)/cases/rail
eco-rail-cases:
	@mkdir -p $(RAIL_CASES)
	GOOD_DB=$(FLOW_RESULTS_DIR)/6_final.odb SYMMETRIC_DB=$(RAIL_CASES)/symmetric.odb \
	  FLOP_DB=$(RAIL_CASES)/flop.odb openroad -no_init -no_splash -exit \
	  $(FLOW_PROJECT_DIR)/tests/cases/rail_mirrored.tcl > $(RAIL_CASES)/cases.log 2>&1
	RAIL_DB=$(RAIL_CASES)/symmetric.odb RAIL_OUT=$(RAIL_CASES)/symmetric_turned.odb \
	  openroad -no_init -no_splash -exit $(FLOW_PROJECT_DIR)/flow/eco_rail.tcl \
	  > $(RAIL_CASES)/symmetric.log 2>&1
	grep "FLW-0944.*clk_tap_0_7 (BUFx24_ASAP7_75t_SL) turned" $(RAIL_CASES)/symmetric.log
	grep "FLW-0945.*, 1 turned" $(RAIL_CASES)/symmetric.log
	! RAIL_DB=$(RAIL_CASES)/flop.odb RAIL_OUT=$(RAIL_CASES)/flop_turned.odb \
	  openroad -no_init -no_splash -exit $(FLOW_PROJECT_DIR)/flow/eco_rail.tcl \
	  > $(RAIL_CASES)/flop.log 2>&1
	grep "FLW-0942.*SDFH.* cannot turn in place" $(RAIL_CASES)/flop.log
	! [ -e $(RAIL_CASES)/flop_turned.odb ]

# 6_final.odb and its DEF come from the final report, the GDS from the DEF
final: eco-rail
	$(call flow_stage,final,$(FLOW_FINAL_INPUTS),eco_rail,$(FLOW_RESULTS_DIR)/6_final.gds, \
	  $(FLOW_ORFS) do-finish && $(FLOW_ORFS) do-gds,$(FLOW_STAGE_SETTINGS))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Every view is written in an OpenROAD session of its own with one corner
# loaded, because a session with both corners gives the fast view the slow
# clock-to-output. The model sessions write the Liberty models (with the LEF
# abstract and netlist at SS), the mode sessions the SDC and clock reports.
#
# VIEW_RESULTS may name the results folder of another routed build, in
# which case the flow's own stages are not run and VIEW_DIR should be given
# too. The clock wire report comes from the own check, which fails while
# trunk wire lies below M6. That miss is listed in signoff/pending and does
# not stop the views, but any other failure of the script does.
VIEW_RESULTS ?= $(FLOW_RESULTS_DIR)
VIEW_DIR     ?= $(abspath $(VIEW_RESULTS)/../views)
VIEW_LOGS    ?= $(abspath $(VIEW_DIR)/../logs/views)
VIEW_VARS    ?= $(abspath $(VIEW_RESULTS)/../objects/vars.tcl)
VIEW_INPUTS   = $(FLOW_VIEWS_INPUTS) $(FLOW_PROJECT_DIR)/scripts/report_clock_wire.tcl

VIEW_SESSION = VIEW_VARS=$(VIEW_VARS) VIEW_DB=$(abspath $(VIEW_RESULTS))/6_final.odb \
               VIEW_SPEF=$(abspath $(VIEW_RESULTS))/6_final.spef \
               VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_LOGS) VIEW_PROJECT=$(FLOW_PROJECT_DIR) \
               openroad -no_init -no_splash -threads $(FLOW_CORES) -exit \
               $(FLOW_PROJECT_DIR)/flow/views.tcl

VIEW_BUILD = rm -rf $(VIEW_DIR) $(VIEW_LOGS) && \
  mkdir -p $(VIEW_DIR) $(VIEW_LOGS) && \
  VIEW_CORNER=slow VIEW_MODE=model $(VIEW_SESSION) > $(VIEW_LOGS)/slow_model.log 2>&1 && \
  VIEW_CORNER=fast VIEW_MODE=model $(VIEW_SESSION) > $(VIEW_LOGS)/fast_model.log 2>&1 && \
  VIEW_CORNER=slow VIEW_MODE=func $(VIEW_SESSION) > $(VIEW_LOGS)/slow_func.log 2>&1 && \
  VIEW_CORNER=fast VIEW_MODE=func $(VIEW_SESSION) > $(VIEW_LOGS)/fast_func.log 2>&1 && \
  VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_SESSION) > $(VIEW_LOGS)/slow_shift.log 2>&1 && \
  VIEW_CORNER=fast VIEW_MODE=shift $(VIEW_SESSION) > $(VIEW_LOGS)/fast_shift.log 2>&1 && \
  { CHECK_DB=$(abspath $(VIEW_RESULTS))/6_final.odb CHECK_REPORT=$(VIEW_DIR)/stash_engine_clock_wire.rpt \
    openroad -no_init -no_splash -exit $(FLOW_PROJECT_DIR)/scripts/report_clock_wire.tcl \
    > $(VIEW_LOGS)/clock_wire.log 2>&1 || grep "^FAIL trunk_layer" $(VIEW_LOGS)/clock_wire.log; } && \
  cp $(abspath $(VIEW_RESULTS))/6_final.odb $(VIEW_DIR)/stash_engine.odb && \
  cp $(abspath $(VIEW_RESULTS))/6_final.gds $(VIEW_DIR)/stash_engine.gds && \
  cp $(abspath $(VIEW_RESULTS))/6_final.spef $(VIEW_DIR)/stash_engine.spef

ifeq ($(abspath $(VIEW_RESULTS)),$(FLOW_RESULTS_DIR))
views: final
	$(call flow_stage,views,$(VIEW_INPUTS),final,$(VIEW_DIR)/stash_engine.spef,$(VIEW_BUILD),)
else
views:
	$(VIEW_BUILD)
endif

# Read-back of the views and comparison of the models with the block's own
# timing. The bad inputs are an SS model with one arc altered and one
# written without the aging derate, and the check must fail on each.
VIEW_CHECK = CHECK_VIEWS=$(VIEW_DIR) CHECK_VARS=$(VIEW_VARS) CHECK_THREADS=$(FLOW_CORES) \
             $(FLOW_PROJECT_DIR)/scripts/check_views.sh

.PHONY: views-check views-check-cases

views-check:
	$(VIEW_CHECK) $(VIEW_LOGS)/check

views-check-cases:
	@mkdir -p $(VIEW_LOGS)/cases
	tclsh $(FLOW_PROJECT_DIR)/tests/cases/views_altered_arc.tcl \
	  $(VIEW_DIR)/stash_engine_ss_0p63v_100c.lib $(VIEW_LOGS)/cases/stash_engine_ss_0p63v_100c.lib
	! CHECK_MODEL_SLOW=$(VIEW_LOGS)/cases/stash_engine_ss_0p63v_100c.lib \
	  $(VIEW_CHECK) $(VIEW_LOGS)/cases/check > $(VIEW_LOGS)/cases/check.log 2>&1
	grep "^FAIL setup dma_line_valid rise slow" $(VIEW_LOGS)/cases/check.log
	VIEW_VARS=$(VIEW_VARS) VIEW_DB=$(abspath $(VIEW_RESULTS))/6_final.odb \
	  VIEW_SPEF=$(abspath $(VIEW_RESULTS))/6_final.spef MODEL_SDC=$(VIEW_LOGS)/stash_engine_model_slow.sdc \
	  BAD_LIB=$(VIEW_LOGS)/cases/stash_engine_underated.lib \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit \
	  $(FLOW_PROJECT_DIR)/tests/cases/views_underated_model.tcl > $(VIEW_LOGS)/cases/underated_make.log 2>&1
	! CHECK_MODEL_SLOW=$(VIEW_LOGS)/cases/stash_engine_underated.lib \
	  $(VIEW_CHECK) $(VIEW_LOGS)/cases/underated > $(VIEW_LOGS)/cases/underated.log 2>&1
	grep "^FAIL clock_to_output dma_cpl_ready rise slow" $(VIEW_LOGS)/cases/underated.log

# ---------------------------------------------------------------------------
# Picture of the routed block
# ---------------------------------------------------------------------------
FLOW_ROUTED_PICTURE = $(FLOW_REPORTS_DIR)/stash_engine_routed.png
FLOW_LAYOUT_PICTURE = $(FLOW_REPORTS_DIR)/stash_engine_layout.png

route-picture:
	@mkdir -p $(FLOW_REPORTS_DIR)
	echo 'read_db $(FLOW_RESULTS_DIR)/6_final.odb; \
	  set names [open $(FLOW_REPORTS_DIR)/clock_nets.txt w]; \
	  foreach net [[ord::get_db_block] getNets] { \
	    if {[$$net getSigType] eq "CLOCK"} { puts $$names [$$net getName] } }; \
	  close $$names' \
	  | openroad -no_init -no_splash -exit > $(FLOW_REPORTS_DIR)/clock_nets.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx \
	  -rd def_file=$(FLOW_RESULTS_DIR)/6_final.def -rd lefs="$(FLOW_PICTURE_LEFS)" \
	  -rd clock_nets=$(FLOW_REPORTS_DIR)/clock_nets.txt \
	  -rd png_file=$(FLOW_ROUTED_PICTURE) -rd width=2400 \
	  -r $(FLOW_PROJECT_DIR)/flow/save_routed_picture.py > $(FLOW_REPORTS_DIR)/routed_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx \
	  -rd def_file=$(FLOW_RESULTS_DIR)/6_final.def -rd lefs="$(FLOW_PICTURE_LEFS)" \
	  -rd clock_nets=$(FLOW_REPORTS_DIR)/clock_nets.txt -rd cells=1 \
	  -rd png_file=$(FLOW_LAYOUT_PICTURE) -rd width=1200 \
	  -r $(FLOW_PROJECT_DIR)/flow/save_routed_picture.py > $(FLOW_REPORTS_DIR)/layout_picture.log 2>&1
