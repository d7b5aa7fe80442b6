# ===========================================================================
# Makefile : build, test and sign-off of the stash engine
# ===========================================================================

SIGNOFF   ?= signoff
CONFIG    := signoff/stash_engine.toml
SIGNOFF_J ?= 8

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a complete run
SIGNOFF_ARGS ?=

.PHONY: test function mutants early formal unit model signoff clean

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: function mutants ci-flow early
	$(MAKE) check-floorplan CHECK_ODB=$(GLOBAL_PLACED_ODB)

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,coverage --out build/signoff/function

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_J) --only mutants --out build/signoff/mutants

early: ci-flow
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_J) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

formal:
	tests/formal/run.sh

unit:
	tests/unit/run.sh

# ---------------------------------------------------------------------------
# Flow and protocol models
# ---------------------------------------------------------------------------

include flow/flow.mk
include flow/final.mk
include model/model.mk
include scripts/checks.mk
include scripts/sizes.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The own checks run even when signoff fails, and either failure fails make
signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*

# ---------------------------------------------------------------------------
# Workload at other decline patterns
# ---------------------------------------------------------------------------

# Runs of declines (length/period in stashes), outside CI, for each order
# in which the mesh answers: every response 130 cycles after its request,
# declines of a run newest first, and every response at 115 to 130 cycles.
# Each pattern must reach 400 Gb/s in the workload run, and the target fails
# on any that does not.
WORKLOAD_PATTERNS        ?= 4/80 6/120 7/140 8/160 9/180 10/200 12/240 32/640
WORKLOAD_NEWEST_PATTERNS ?= 7/140 8/160 9/180 10/200 16/320 32/640
WORKLOAD_RANDOM_PATTERNS ?= 7/140 16/320

.PHONY: workload-patterns
workload-patterns:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_J) --only bench --out build/signoff/patterns
	status=0; \
	for entry in $(addprefix request:,$(WORKLOAD_PATTERNS)) \
	             $(addprefix newest:,$(WORKLOAD_NEWEST_PATTERNS)) \
	             $(addprefix random:,$(WORKLOAD_RANDOM_PATTERNS)); do \
	  order=$${entry%%:*}; pattern=$${entry#*:}; \
	  log=build/signoff/patterns/run_$${order}_$${pattern%/*}.log; \
	  build/signoff/patterns/bench/obj/bench +test=workload +seed=1 \
	    +decline_run=$${pattern%/*} +decline_period=$${pattern#*/} +decline_order=$$order \
	    +period_ns=1.142857 > $$log 2>&1; \
	  grep -h "NOTE  declines" $$log; \
	  grep -q "^BENCH PASS" $$log || { echo "$$entry failed, see $$log"; status=1; }; \
	done; \
	exit $$status
