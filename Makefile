SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rfs.toml

.PHONY: all test early check-floorplan layout-picture ci signoff clean

all: place

include flow/flow.mk
include model/murphi/model.mk
include eco/eco1/eco1.mk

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

layout-picture: place
	echo 'read_db $(PLACE_ODB)' > build/rfs/picture.tcl
	echo 'write_def build/rfs/placed.def' >> build/rfs/picture.tcl
	openroad -exit -no_init build/rfs/picture.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/rfs/placed.def runs/layout_placed.png $(PICTURE_LEFS)

# CONTINUOUS INTEGRATION
# The function checks read only the sources, so they run beside the flow to placement: release
# 1.2's and ECO 1's on the patched copy, side by side. The sign-off command gives each of a set's
# three bench builds (bench, coverage and the mutated design) four cores, and starts a build while
# one core is free, so release 1.2's set takes nine cores, which start its three builds of about
# five minutes at once. ECO 1's builds take about two minutes, and its set gets the rest beside one
# core for the flow, whose longest steps run one thread. Both sets run at a lower priority, since the
# flow to placement and its two checks are the longer half ("CI time" in the runs). The two placed-design
# checks then run side by side. A target that cannot run because place failed counts as failed.
CI_CORES ?= $(shell nproc)
CI_TEST_CORES = $(shell c=$(CI_CORES); t=$$(( c - 4 < 9 ? c - 4 : 9 )); echo $$(( t > 2 ? t : 2 )))
CI_ECO1_TEST_CORES = $(shell echo $$(( $(CI_CORES) - $(CI_TEST_CORES) - 1 > 2 ? $(CI_CORES) - $(CI_TEST_CORES) - 1 : 2 )))

ci:
	@mkdir -p build/ci; rm -f build/ci/*.status; \
	passed=0; failed=0; \
	count() { if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$1 failed"; fi; }; \
	{ nice -n 10 $(MAKE) --no-print-directory test TEST_CORES=$(CI_TEST_CORES) > build/ci/test.log 2>&1; echo $$? > build/ci/test.status; } & \
	  test_job=$$!; \
	{ nice -n 10 $(MAKE) --no-print-directory eco1-test TEST_CORES=$(CI_ECO1_TEST_CORES) > build/ci/test_eco1.log 2>&1; \
	  echo $$? > build/ci/test_eco1.status; } & eco1_job=$$!; \
	$(MAKE) --no-print-directory place; place_status=$$?; count place $$place_status; \
	if [ $$place_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory early EARLY_CORES=$(NUM_CORES) > build/ci/early.log 2>&1 & early_job=$$!; \
	  $(MAKE) --no-print-directory check-floorplan; count check-floorplan $$?; \
	  wait $$early_job; early_status=$$?; cat build/ci/early.log; count early $$early_status; \
	else \
	  failed=$$((failed + 2)); echo "ci: early and check-floorplan not run, since place failed"; \
	fi; \
	wait $$test_job $$eco1_job; cat build/ci/test.log build/ci/test_eco1.log; \
	count test $$(cat build/ci/test.status 2>/dev/null || echo 1); \
	count eco1-test $$(cat build/ci/test_eco1.status 2>/dev/null || echo 1); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/rfs build/signoff

# SIGN-OFF
# Every stage of release 1.2 and of ECO 1 from a clean checkout to the GDS and views, then the
# sign-off command and the project's own checks on both. Release 1.2's sign-off runs beside the
# ECO's stages, which need only its final database. Every part always runs; the target fails if
# any fails, or if the checks' make file is missing.
# SIGNOFF_JOBS sets the jobs of both sign-off runs, so that they can share the machine with other
# runs; by default they take every core.
SIGNOFF_JOBS ?= $(shell nproc)
CHECKS_MK := $(DESIGN_ROOT)/scripts/checks.mk
-include $(CHECKS_MK)
SIGNOFF_STATUS := $(WORK_HOME)/status
ECO1_CHECKS := FINAL_DB=$(ECO1_FINAL_ODB) CHECKS_OUT=$(ECO1_BUILD)/checks TREE_DB=$(ECO1_CLOCK_ODB) \
               RESET_FILES=$(ECO1_BUILD)/reset_files.txt CHECK_DB=$(ECO1_REPAIR_ODB) CHECK_NETLIST=$(ECO1_SYNTH)

.PHONY: signoff eco1-own-checks
signoff: gds views
	@test -f $(CHECKS_MK) || { echo "signoff: $(CHECKS_MK) is missing"; exit 1; }
	@mkdir -p $(SIGNOFF_STATUS)
	{ signoff run signoff/rfs.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_STATUS)/rfs.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/rfs; } & \
	  $(MAKE) --no-print-directory eco1; echo $$? > $(SIGNOFF_STATUS)/eco1_build; wait
	@tail -3 $(SIGNOFF_STATUS)/rfs.log
	$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_STATUS)/rfs_own_checks
	signoff run signoff/rfs_eco1.toml -j $(SIGNOFF_JOBS) --record; echo $$? > $(SIGNOFF_STATUS)/rfs_eco1
	$(MAKE) --no-print-directory eco1-own-checks; echo $$? > $(SIGNOFF_STATUS)/rfs_eco1_own_checks
	@failed=0; for part in rfs rfs_own_checks eco1_build rfs_eco1 rfs_eco1_own_checks; do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$part)" = 0 || { echo "signoff: $$part failed"; failed=1; }; \
	done; exit $$failed

# Own checks on the ECO's database, and its clock budgets. The floorplan check reads the routed
# database before fill, as it reads the base's placed one, and the reset simulation the patched RTL.
eco1-own-checks: eco1-src
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_BUILD)/design.json \
	  > $(ECO1_BUILD)/reset_files.txt
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS); checks=$$?; \
	  $(MAKE) --no-print-directory eco1-clock-budgets; budgets=$$?; \
	  [ $$checks -eq 0 ] && [ $$budgets -eq 0 ]

# FORMAL
# The tight, unclamped and bit8 tasks must fail. They show on every run that
# each assertion can fire and that bit 8 of the row sum is reached under the
# clamp. Each task runs in its own sby call under timeout, because sby was seen
# to hang after one task of a multi-task call failed.
PROVE_BUILD ?= build/formal
PROVE_JOBS ?= 2
PROVE_SBY = cd formal && timeout 600 sby -f -j $(PROVE_JOBS) -d $(abspath $(PROVE_BUILD))/$(1)_$(2) $(1).sby $(2)

.PHONY: prove

prove:
	mkdir -p $(PROVE_BUILD)
	$(call PROVE_SBY,footprint_clamp,clamp)
	$(call PROVE_SBY,footprint_clamp,tight)
	$(call PROVE_SBY,splitter_rows,rows)
	$(call PROVE_SBY,splitter_rows,unclamped)
	$(call PROVE_SBY,splitter_rows,bit8)
