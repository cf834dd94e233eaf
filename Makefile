SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rfs.toml

.PHONY: all test early check-floorplan layout-picture ci signoff clean

all: place

include flow/flow.mk
include model/murphi/model.mk

# FUNCTION
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

# PLACED DESIGN CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out build/signoff/early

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
ci:
	@passed=0; failed=0; \
	for target in test place early check-floorplan; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/rfs build/signoff
