# ===========================================================================
# checks.mk : the project's own sign-off checks
# ===========================================================================
#
# Runs alone (make -f scripts/checks.mk own-checks) or included from the
# Makefile. Each check exits non-zero on a miss and prints a FAIL line with
# its figure. Logs go to CHECKS_OUT.

CHECKS_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT    := $(abspath $(dir $(CHECKS_MK))/..)
CHECKS_OUT     ?= $(CHECKS_ROOT)/build/own_checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results
CHECKS_ODB     ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_SPEF    ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = openroad -no_init -no_splash -exit

CHECKS_TARGETS = check-slvt check-clock-tree report-clock-wire check-x-reset check-scan-shift \
                 check-floorplan-built

.PHONY: own-checks own-checks-cases $(CHECKS_TARGETS)

# $(1) log name, $(2) command. The command's exit status survives the tee.
define checks_run
	@mkdir -p $(CHECKS_OUT)
	@( $(2); echo $$? > $(CHECKS_OUT)/$(1).status ) 2>&1 | tee $(CHECKS_OUT)/$(1).log
	@exit $$(cat $(CHECKS_OUT)/$(1).status)
endef

# ---------------------------------------------------------------------------
# All checks on the final database
# ---------------------------------------------------------------------------
# Every check runs even when one before it has failed
own-checks:
	@failed=""; \
	for target in $(CHECKS_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target \
	    CHECKS_OUT=$(CHECKS_OUT) CHECKS_ODB=$(CHECKS_ODB) CHECKS_SPEF=$(CHECKS_SPEF) \
	    CHECKS_THREADS=$(CHECKS_THREADS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks"

# ---------------------------------------------------------------------------
# One target per check
# ---------------------------------------------------------------------------
check-slvt:
	$(call checks_run,slvt,CHECK_DB=$(CHECKS_ODB) \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_slvt.tcl)

# An empty CHECKS_SPEF estimates parasitics from the placement
check-clock-tree:
	$(call checks_run,clock_tree,CHECK_DB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
	  CHECK_OUT=$(CHECKS_OUT)/clock_tree CHECK_THREADS=$(CHECKS_THREADS) \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_clock_tree.tcl)

# The report is also the hand-off view of clock wire by layer
report-clock-wire:
	$(call checks_run,clock_wire,CHECK_DB=$(CHECKS_ODB) CHECK_REPORT=$(CHECKS_OUT)/clock_wire.rpt \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/report_clock_wire.tcl)

check-x-reset:
	$(call checks_run,x_reset,CHECK_OUT=$(CHECKS_OUT)/x_reset \
	  $(CHECKS_ROOT)/scripts/check_x_reset.sh)

check-scan-shift:
	$(call checks_run,scan_shift,CHECK_DB=$(CHECKS_ODB) CHECK_OUT=$(CHECKS_OUT)/scan_shift \
	  $(CHECKS_ROOT)/scripts/check_scan_shift.sh)

# The floorplan check of CI, on the floorplan and placement of the build
check-floorplan-built:
	$(call checks_run,floorplan,CHECK_FLOORPLAN_DB=$(CHECKS_RESULTS)/2_1_floorplan.odb \
	  CHECK_PLACED_DB=$(CHECKS_RESULTS)/3_place.odb \
	  CHECK_SETTINGS=$(CHECKS_ROOT)/build/flow/objects/vars.tcl \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each check must fail on its bad input with the line named. The inputs are
# made from CHECKS_CASE_ODB, which needs a built clock tree for the clock
# tree case and routing for the clock wire case.
CHECKS_CASE_ODB ?= $(CHECKS_ODB)
CHECKS_CASES     = $(CHECKS_OUT)/cases
CHECKS_CASE_TARGETS = case-slvt case-clock-tree case-clock-wire case-x-reset case-scan-shift

.PHONY: $(CHECKS_CASE_TARGETS)

own-checks-cases: $(CHECKS_CASE_TARGETS)

case-slvt:
	@mkdir -p $(CHECKS_CASES)
	GOOD_DB=$(CHECKS_CASE_ODB) BAD_DB=$(CHECKS_CASES)/slvt.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/slvt_swap.tcl > $(CHECKS_CASES)/slvt_make.log 2>&1
	! CHECK_DB=$(CHECKS_CASES)/slvt.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_slvt.tcl \
	  > $(CHECKS_CASES)/slvt.log 2>&1
	grep "^FAIL slvt_share: .* are SLVT" $(CHECKS_CASES)/slvt.log

case-clock-tree:
	@mkdir -p $(CHECKS_CASES)
	GOOD_DB=$(CHECKS_CASE_ODB) BAD_DB=$(CHECKS_CASES)/clock_tree.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/clock_tree_detour.tcl \
	  > $(CHECKS_CASES)/clock_tree_make.log 2>&1
	! CHECK_DB=$(CHECKS_CASES)/clock_tree.odb CHECK_CORNER=slow CHECK_MODE=func \
	  $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/check_clock_tree.tcl \
	  > $(CHECKS_CASES)/clock_tree.log 2>&1
	grep "^FAIL clock_skew clk_ras:" $(CHECKS_CASES)/clock_tree.log

case-clock-wire:
	@mkdir -p $(CHECKS_CASES)
	GOOD_DB=$(CHECKS_CASE_ODB) BAD_DB=$(CHECKS_CASES)/clock_wire.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/clock_wire_low_trunk.tcl \
	  > $(CHECKS_CASES)/clock_wire_make.log 2>&1
	! CHECK_DB=$(CHECKS_CASES)/clock_wire.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/report_clock_wire.tcl \
	  > $(CHECKS_CASES)/clock_wire.log 2>&1
	grep "^FAIL trunk_layer: .* on M3" $(CHECKS_CASES)/clock_wire.log

case-x-reset:
	@mkdir -p $(CHECKS_CASES)
	! CHECK_OUT=$(CHECKS_CASES)/x_reset \
	  CHECK_RTL_SWAP=rtl/reset_sync.sv=tests/cases/xcheck_reset_sync_stuck.sv \
	  $(CHECKS_ROOT)/scripts/check_x_reset.sh > $(CHECKS_CASES)/x_reset.log 2>&1
	grep "^FAIL dma_line_ready unknown" $(CHECKS_CASES)/x_reset.log

case-scan-shift:
	@mkdir -p $(CHECKS_CASES)
	GOOD_DB=$(CHECKS_CASE_ODB) BAD_DB=$(CHECKS_CASES)/scan_shift.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/scan_enable_tied.tcl \
	  > $(CHECKS_CASES)/scan_shift_make.log 2>&1
	! CHECK_DB=$(CHECKS_CASES)/scan_shift.odb CHECK_OUT=$(CHECKS_CASES)/scan_shift \
	  $(CHECKS_ROOT)/scripts/check_scan_shift.sh > $(CHECKS_CASES)/scan_shift.log 2>&1
	grep "^FAIL chain" $(CHECKS_CASES)/scan_shift.log
