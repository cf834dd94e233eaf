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

layout-picture: place
	echo 'read_db $(PLACE_ODB)' > build/rfs/picture.tcl
	echo 'write_def build/rfs/placed.def' >> build/rfs/picture.tcl
	openroad -exit -no_init build/rfs/picture.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/rfs/placed.def runs/layout_placed.png $(PICTURE_LEFS)

# CONTINUOUS INTEGRATION
# The function checks read only the sources, so they run beside the flow to placement on the
# cores that the flow's NUM_CORES leaves. The two placed-design checks then run side by side.
# A target that cannot run because place failed counts as failed.
CI_CORES ?= $(shell nproc)
CI_TEST_CORES = $(shell echo $$(( $(CI_CORES) - $(NUM_CORES) > 2 ? $(CI_CORES) - $(NUM_CORES) : 2 )))

ci:
	@mkdir -p build/ci; \
	passed=0; failed=0; \
	count() { if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$1 failed"; fi; }; \
	$(MAKE) --no-print-directory test TEST_CORES=$(CI_TEST_CORES) > build/ci/test.log 2>&1 & test_job=$$!; \
	$(MAKE) --no-print-directory place; place_status=$$?; count place $$place_status; \
	if [ $$place_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory early EARLY_CORES=$(NUM_CORES) > build/ci/early.log 2>&1 & early_job=$$!; \
	  $(MAKE) --no-print-directory check-floorplan; count check-floorplan $$?; \
	  wait $$early_job; early_status=$$?; cat build/ci/early.log; count early $$early_status; \
	else \
	  failed=$$((failed + 2)); echo "ci: early and check-floorplan not run, since place failed"; \
	fi; \
	wait $$test_job; test_status=$$?; cat build/ci/test.log; count test $$test_status; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/rfs build/signoff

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
