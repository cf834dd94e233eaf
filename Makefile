SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/rfs.toml

.PHONY: all test early check-floorplan ci signoff clean

all: place

include flow/flow.mk
include model/murphi/model.mk

# FUNCTION
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/test

# PLACED DESIGN CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out build/signoff/early

check-floorplan: place
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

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
