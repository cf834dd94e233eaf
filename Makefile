SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rfs.toml

.PHONY: all test early check-floorplan layout-picture ci signoff clean

all: place

include flow/flow.mk
include model/murphi/model.mk

# FUNCTION
TEST_CORES ?= $(shell nproc)

test:
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test

# PLACED DESIGN CHECKS
EARLY_CORES ?= $(shell nproc)

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_CORES) --early $(PLACE_ODB) --out build/signoff/early

check-floorplan: place
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# LAYOUT PICTURE
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram_256x64.lef)

# The placed picture marks the spare groups in red.
layout-picture: place
	echo 'read_db $(PLACE_ODB)' > build/rfs/picture.tcl
	echo 'write_def build/rfs/placed.def' >> build/rfs/picture.tcl
	openroad -exit -no_init build/rfs/picture.tcl
	MAP_DB=$(PLACE_ODB) MAP_OUTPUT=build/rfs/spare_map_placed.rst MAP_BOXES=build/rfs/spare_boxes.txt \
	  $(OPENROAD) scripts/spare_map.tcl
	MARK_BOXES=build/rfs/spare_boxes.txt $${PYTHON_EXE:-python3} scripts/layout_picture.py build/rfs/placed.def \
	  runs/layout_placed.png $(PICTURE_LEFS)

# SPARE MAP
# The integration notes' table of spare groups, from the final database.
.PHONY: spare-map
spare-map: finish
	MAP_DB=$(FINAL_ODB) MAP_OUTPUT=doc/spare_map.rst $(OPENROAD) scripts/spare_map.tcl

# CONTINUOUS INTEGRATION
# The function checks read only the sources, so they run beside the flow to placement, whose
# longest steps run one thread. The sign-off command gives each of the set's three bench builds
# (bench, coverage and the mutated design) four cores and starts a build while one core is free,
# and the set runs at a lower priority, since the flow to placement and its two checks are the
# longer half ("CI time" in the runs). The two placed-design checks then run side by side. A target
# that cannot run because place failed counts as failed.
CI_CORES ?= $(shell nproc)
CI_TEST_CORES = $(shell c=$(CI_CORES); t=$$(( c - 2 < 12 ? c - 2 : 12 )); echo $$(( t > 2 ? t : 2 )))

ci:
	@mkdir -p build/ci; rm -f build/ci/*.status; \
	passed=0; failed=0; \
	count() { if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$1 failed"; fi; }; \
	{ nice -n 10 $(MAKE) --no-print-directory test TEST_CORES=$(CI_TEST_CORES) > build/ci/test.log 2>&1; echo $$? > build/ci/test.status; } & \
	  test_job=$$!; \
	$(MAKE) --no-print-directory place; place_status=$$?; count place $$place_status; \
	if [ $$place_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory early EARLY_CORES=$(NUM_CORES) > build/ci/early.log 2>&1 & early_job=$$!; \
	  $(MAKE) --no-print-directory check-floorplan; count check-floorplan $$?; \
	  wait $$early_job; early_status=$$?; cat build/ci/early.log; count early $$early_status; \
	else \
	  failed=$$((failed + 2)); echo "ci: early and check-floorplan not run, since place failed"; \
	fi; \
	wait $$test_job; cat build/ci/test.log; \
	count test $$(cat build/ci/test.status 2>/dev/null || echo 1); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/rfs build/signoff

# SIGN-OFF
# Every stage from a clean checkout to the GDS and views, then the sign-off command and the
# project's own checks with the plan's clock budgets. Every part always runs; the target fails if
# any fails, or if the checks' make file is missing. SIGNOFF_JOBS sets the sign-off command's jobs,
# so that it can share the machine with other runs; by default it takes every core.
SIGNOFF_JOBS ?= $(shell nproc)
CHECKS_MK := $(DESIGN_ROOT)/scripts/checks.mk
-include $(CHECKS_MK)
SIGNOFF_STATUS := $(WORK_HOME)/status

.PHONY: signoff clock-budgets
signoff: gds views
	@test -f $(CHECKS_MK) || { echo "signoff: $(CHECKS_MK) is missing"; exit 1; }
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/rfs.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_STATUS)/rfs.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/rfs
	@tail -3 $(SIGNOFF_STATUS)/rfs.log
	$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_STATUS)/rfs_own_checks
	$(MAKE) --no-print-directory clock-budgets; echo $$? > $(SIGNOFF_STATUS)/rfs_clock_budgets
	@failed=0; for part in rfs rfs_own_checks rfs_clock_budgets; do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$part)" = 0 || { echo "signoff: $$part failed"; failed=1; }; \
	done; exit $$failed

# CLOCK BUDGETS OF THE FINAL DATABASE
# The plan's budgets (TT clock-pin slew 55 ps, SS skew 60 ps and insertion delay 320 ps), read with
# the tree stage's budget script on parasitics extracted from the final database; a miss fails.
BUDGET_OUT := $(WORK_HOME)/checks
clock-budgets:
	@mkdir -p $(BUDGET_OUT)
	INPUT=$(FINAL_ODB) SPEF=$(BUDGET_OUT)/budget.spef $(OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl \
	  > $(BUDGET_OUT)/budget_extract.log 2>&1
	@for corner in TT SS; do \
	  BUDGET_CORNER=$$corner BUDGET_DB=$(FINAL_ODB) BUDGET_SPEF=$(BUDGET_OUT)/budget.spef \
	    BUDGET_LEAVES=$(BUDGET_OUT)/budget_leaves_$$corner.txt BUDGET_STRICT=1 SDC_FILE=$(firstword $(FLOW_SDC)) \
	    $(OPENROAD) $(FLOW_DIR)/scripts/clock_budget.tcl > $(BUDGET_OUT)/budget_$$corner.log 2>&1; \
	  status=$$?; grep '^clock budget' $(BUDGET_OUT)/budget_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# FORMAL
# The tight, unclamped and bit8 tasks must fail. They show on every run that
# each assertion can fire and that bit 8 of the row sum is reached under the
# clamp. Each task runs in its own sby call under timeout, because sby was seen
# to hang after one task of a multi-task call failed.
# Each stall counter task named after a counter patches its copy of the register
# block and must fail, and its log must name the assertion or cover that the
# mutant breaks, so a mutant that fails elsewhere or never builds stops the run.
PROVE_BUILD ?= build/formal
PROVE_JOBS ?= 2
PROVE_SBY = cd formal && timeout 600 sby -f -j $(PROVE_JOBS) -d $(abspath $(PROVE_BUILD))/$(1)_$(2) $(1).sby $(2)
PROVE_STALL_MUTANT = $(call PROVE_SBY,stall_counters,$(1)) && \
	grep -qF '$(2)' $(abspath $(PROVE_BUILD))/stall_counters_$(1)/logfile.txt || \
	{ echo 'prove: stall_counters $(1) did not stop on $(2)'; exit 1; }

.PHONY: prove

prove:
	mkdir -p $(PROVE_BUILD)
	$(call PROVE_SBY,footprint_clamp,clamp)
	$(call PROVE_SBY,footprint_clamp,tight)
	$(call PROVE_SBY,splitter_rows,rows)
	$(call PROVE_SBY,splitter_rows,unclamped)
	$(call PROVE_SBY,splitter_rows,bit8)
	$(call PROVE_SBY,stall_counters,count)
	$(call PROVE_SBY,stall_counters,write)
	$(call PROVE_SBY,stall_counters,wrap)
	$(call PROVE_SBY,stall_counters,wrap_cover)
	$(call PROVE_SBY,stall_counters,reset)
	$(call PROVE_SBY,stall_counters,lag)
	$(call PROVE_STALL_MUTANT,count_output,Assert failed in rfs_csr: u_output_stalls.count_step)
	$(call PROVE_STALL_MUTANT,count_descriptor,Assert failed in rfs_csr: u_descriptor_stalls.count_step)
	$(call PROVE_STALL_MUTANT,write_output,Assert failed in rfs_csr: u_output_stalls.write_load)
	$(call PROVE_STALL_MUTANT,write_descriptor,Assert failed in rfs_csr: u_descriptor_stalls.write_load)
	$(call PROVE_STALL_MUTANT,wrap_output,Assert failed in rfs_csr: u_output_stalls.wrap_zero)
	$(call PROVE_STALL_MUTANT,wrap_descriptor,Assert failed in rfs_csr: u_descriptor_stalls.wrap_zero)
	$(call PROVE_STALL_MUTANT,wrap_cover_output,Unreached cover statement at rfs_csr: u_output_stalls.wrap_reached)
	$(call PROVE_STALL_MUTANT,reset_output,Assert failed in rfs_csr: u_output_stalls.reset_clear)
	$(call PROVE_STALL_MUTANT,reset_descriptor,Assert failed in rfs_csr: u_descriptor_stalls.reset_clear)
	$(call PROVE_STALL_MUTANT,lag_output,Assert failed in rfs_csr: u_output_stalls.lag_register)
	$(call PROVE_STALL_MUTANT,lag_descriptor,Assert failed in rfs_csr: u_descriptor_stalls.lag_count)
