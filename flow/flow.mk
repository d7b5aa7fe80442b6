# ===========================================================================
# flow.mk : physical design targets from synthesis to placement
# ===========================================================================
#
# Each stage runs OpenROAD-flow-scripts into build/flow/ and records a hash
# of its inputs in build/flow/stamps/. A stage runs again only when the hash
# of its own inputs, or that of the stage before it, has changed.

FLOW_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD_DIR   ?= $(FLOW_PROJECT_DIR)/build
FLOW_WORK_DIR    := $(FLOW_BUILD_DIR)/flow
FLOW_KIT_DIR     := $(FLOW_BUILD_DIR)/kit
FLOW_STAMP_DIR   := $(FLOW_WORK_DIR)/stamps
FLOW_RESULTS_DIR := $(FLOW_WORK_DIR)/results
FLOW_OBJECTS_DIR := $(FLOW_WORK_DIR)/objects
FLOW_REPORTS_DIR := $(FLOW_WORK_DIR)/reports
FLOW_LOGS_DIR    := $(FLOW_WORK_DIR)/logs
PLACED_ODB       := $(FLOW_RESULTS_DIR)/3_place.odb

FLOW_VERILOG     ?= $(sort $(wildcard $(FLOW_PROJECT_DIR)/rtl/*.sv))
FLOW_SDC         ?= $(FLOW_PROJECT_DIR)/constraints/stash_engine_func.sdc
FLOW_CORES       ?= 8

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 is barred so that every flop maps to DFFHQN, which
# has a scan twin.
FLOW_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS_ARGS    = DESIGN_CONFIG=$(FLOW_PROJECT_DIR)/flow/config.mk \
                    PROJECT_DIR=$(FLOW_PROJECT_DIR) \
                    KIT_DIR=$(FLOW_KIT_DIR) \
                    WORK_HOME=$(FLOW_WORK_DIR) \
                    RESULTS_DIR=$(FLOW_RESULTS_DIR) \
                    OBJECTS_DIR=$(FLOW_OBJECTS_DIR) \
                    REPORTS_DIR=$(FLOW_REPORTS_DIR) \
                    LOG_DIR=$(FLOW_LOGS_DIR) \
                    NUM_CORES=$(FLOW_CORES) \
                    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
                    VERILOG_FILES='$(FLOW_VERILOG)' \
                    SDC_FILE=$(FLOW_SDC)
FLOW_ORFS         = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory \
                    -C $(FLOW_HOME) $(FLOW_ORFS_ARGS)

# The settings that a stage's hash covers. The thread count is left out:
# runs at 8, 7 and 2 threads gave identical databases and figures (runs
# R14 and R15), and a view build at another count started the flow again.
FLOW_STAGE_SETTINGS = $(filter-out NUM_CORES=%,$(FLOW_ORFS_ARGS))

FLOW_KIT_INPUTS      = $(FLOW_PROJECT_DIR)/flow/setup_kit.sh
FLOW_SYNTH_INPUTS    = $(FLOW_VERILOG) $(FLOW_SDC) \
                       $(addprefix $(FLOW_PROJECT_DIR)/flow/, config.mk swap_scan_flops.tcl)
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_PROJECT_DIR)/flow/, \
                        config.mk size_core.tcl place_pins.tcl place_macros.tcl power_grid.tcl)
FLOW_PLACE_INPUTS    = $(addprefix $(FLOW_PROJECT_DIR)/flow/, \
                        config.mk place_flit_register.tcl global_place_done.tcl \
                        stitch_scan_chains.tcl report_timing.tcl \
                        report_detailed_place.tcl)

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------
# $(1) stage, $(2) input files, $(3) stage before, $(4) result that must
# exist, $(5) commands that build the stage, $(6) settings that count too
define flow_stage
	@mkdir -p $(FLOW_STAMP_DIR)
	@new=$$( { cat $(2); echo "$(6)"; \
	           cat $(FLOW_STAMP_DIR)/$(3).sha 2>/dev/null; } | sha256sum | cut -c1-64 ); \
	old=$$(cat $(FLOW_STAMP_DIR)/$(1).sha 2>/dev/null || true); \
	if [ "$$new" = "$$old" ] && [ -e $(4) ]; then \
	  echo "flow: $(1) inputs unchanged, kept"; \
	else \
	  rm -f $(FLOW_STAMP_DIR)/$(1).sha && \
	  $(5) && \
	  echo $$new > $(FLOW_STAMP_DIR)/$(1).sha; \
	fi
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
.PHONY: kit synth floorplan global-place place ci-flow check-floorplan check-floorplan-cases place-picture

kit:
	$(call flow_stage,kit,$(FLOW_KIT_INPUTS),,$(FLOW_KIT_DIR)/asap7/config.mk, \
	  $(FLOW_PROJECT_DIR)/flow/setup_kit.sh $(FLOW_KIT_DIR),$(FLOW_HOME))

# Scan flops replace the plain ones in the netlist, before the SDC is read
synth: kit
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),kit,$(FLOW_RESULTS_DIR)/1_synth.odb, \
	  $(FLOW_ORFS) clean_synth && \
	  $(FLOW_ORFS) $(FLOW_RESULTS_DIR)/1_2_yosys.v && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT_DIR)/flow/swap_scan_flops.tcl \
	    RUN_LOG_NAME_STEM=1_3_swap_scan_flops && \
	  $(FLOW_ORFS) synth,$(FLOW_STAGE_SETTINGS))

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),synth,$(FLOW_RESULTS_DIR)/2_floorplan.odb, \
	  $(FLOW_ORFS) do-floorplan && $(FLOW_ORFS) vars,$(FLOW_STAGE_SETTINGS))

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),floorplan,$(FLOW_RESULTS_DIR)/3_place.odb, \
	  $(FLOW_ORFS) do-place,$(FLOW_STAGE_SETTINGS))

# ---------------------------------------------------------------------------
# Checks and views
# ---------------------------------------------------------------------------
FLOW_CHECK = openroad -no_init -no_splash -exit $(FLOW_PROJECT_DIR)/scripts/check_floorplan.tcl
FLOW_CASES = $(FLOW_WORK_DIR)/cases

# CI stops after global placement, where chains are already stitched
GLOBAL_PLACED_ODB := $(FLOW_RESULTS_DIR)/3_3_place_gp.odb

global-place: floorplan
	$(call flow_stage,global_place,$(FLOW_PLACE_INPUTS),floorplan,$(GLOBAL_PLACED_ODB), \
	  $(FLOW_ORFS) $(GLOBAL_PLACED_ODB),$(FLOW_STAGE_SETTINGS))

ci-flow: global-place

CHECK_ODB ?= $(PLACED_ODB)

check-floorplan:
	CHECK_FLOORPLAN_DB=$(FLOW_RESULTS_DIR)/2_1_floorplan.odb \
	CHECK_PLACED_DB=$(CHECK_ODB) \
	CHECK_SETTINGS=$(FLOW_OBJECTS_DIR)/vars.tcl \
	$(FLOW_CHECK)

# The check must fail on each bad input, naming the item
check-floorplan-cases:
	@mkdir -p $(FLOW_CASES)
	GOOD_DB=$(PLACED_ODB) BAD_DB=$(FLOW_CASES)/bad_layout.odb \
	openroad -no_init -no_splash -exit $(FLOW_PROJECT_DIR)/tests/cases/floorplan_bad_layout.tcl \
	  > $(FLOW_CASES)/bad_layout_make.log 2>&1
	! CHECK_FLOORPLAN_DB=$(FLOW_RESULTS_DIR)/2_1_floorplan.odb \
	  CHECK_PLACED_DB=$(FLOW_CASES)/bad_layout.odb \
	  CHECK_SETTINGS=$(FLOW_OBJECTS_DIR)/vars.tcl \
	  $(FLOW_CHECK) > $(FLOW_CASES)/bad_layout.log 2>&1
	grep "^FAIL macro_orientation" $(FLOW_CASES)/bad_layout.log
	grep "^FAIL ports: dma_line_valid" $(FLOW_CASES)/bad_layout.log
	! CHECK_FLOORPLAN_DB=$(FLOW_RESULTS_DIR)/2_1_floorplan.odb \
	  CHECK_PLACED_DB=$(PLACED_ODB) \
	  CHECK_SETTINGS=$(FLOW_PROJECT_DIR)/tests/cases/floorplan_bad_settings.tcl \
	  $(FLOW_CHECK) > $(FLOW_CASES)/bad_settings.log 2>&1
	grep "^FAIL routing_layers" $(FLOW_CASES)/bad_settings.log
	grep "^ok   unit_region: u_steer " $(FLOW_CASES)/bad_layout.log
	GOOD_DB=$(PLACED_ODB) BAD_DB=$(FLOW_CASES)/unit_moved.odb \
	openroad -no_init -no_splash -exit $(FLOW_PROJECT_DIR)/tests/cases/floorplan_unit_moved.tcl \
	  > $(FLOW_CASES)/unit_moved_make.log 2>&1
	! CHECK_FLOORPLAN_DB=$(FLOW_RESULTS_DIR)/2_1_floorplan.odb \
	  CHECK_PLACED_DB=$(FLOW_CASES)/unit_moved.odb \
	  CHECK_SETTINGS=$(FLOW_OBJECTS_DIR)/vars.tcl \
	  $(FLOW_CHECK) > $(FLOW_CASES)/unit_moved.log 2>&1
	grep "^FAIL unit_region: u_steer " $(FLOW_CASES)/unit_moved.log

FLOW_PICTURE_LEFS = $(addprefix $(FLOW_KIT_DIR)/asap7/lef/, asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)

place-picture:
	@mkdir -p $(FLOW_REPORTS_DIR)
	echo "read_db $(PLACED_ODB); write_def $(FLOW_REPORTS_DIR)/3_place.def" \
	  | openroad -no_init -no_splash -exit > $(FLOW_REPORTS_DIR)/3_place_def.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx \
	  -rd def_file=$(FLOW_REPORTS_DIR)/3_place.def -rd lefs="$(FLOW_PICTURE_LEFS)" \
	  -rd png_file=$(FLOW_REPORTS_DIR)/stash_engine_place.png -rd width=2400 \
	  -r $(FLOW_PROJECT_DIR)/flow/save_picture.py > $(FLOW_REPORTS_DIR)/picture.log 2>&1

# Named cells coloured by unit, with the regions of the floorplan check
UNIT_PICTURE_ODB ?= $(PLACED_ODB)
UNIT_PICTURE_PNG ?= $(FLOW_REPORTS_DIR)/stash_engine_units.png

.PHONY: unit-picture
unit-picture:
	@mkdir -p $(FLOW_REPORTS_DIR)
	echo "read_db $(UNIT_PICTURE_ODB); write_def $(FLOW_REPORTS_DIR)/unit_picture.def" \
	  | openroad -no_init -no_splash -exit > $(FLOW_REPORTS_DIR)/unit_picture_def.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx \
	  -rd def_file=$(FLOW_REPORTS_DIR)/unit_picture.def -rd lefs="$(FLOW_PICTURE_LEFS)" \
	  -rd regions_file=$(FLOW_PROJECT_DIR)/scripts/unit_regions.txt \
	  -rd png_file=$(UNIT_PICTURE_PNG) -rd width=1600 \
	  -r $(FLOW_PROJECT_DIR)/flow/save_unit_picture.py > $(FLOW_REPORTS_DIR)/unit_picture.log 2>&1
