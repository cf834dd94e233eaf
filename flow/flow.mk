FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

# BUILD FOLDERS
WORK_HOME ?= $(DESIGN_ROOT)/build/rfs
STAGES := $(WORK_HOME)/stages
STAMPS := $(WORK_HOME)/stamps
SYNTH_RESULTS := $(WORK_HOME)/results/asap7/rfs/base

# INPUTS
VERILOG_FILES ?= $(addprefix $(DESIGN_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_ROOT)/design.json))
export VERILOG_FILES
FUNC_SDC := $(FLOW_DIR)/rfs_func.sdc
SHARED_SCRIPTS := $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/settings.tcl

# The platform's own list is replaced, so it is repeated here with DFFHQx4 added.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -threads $(NUM_CORES)

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs' content (and settings) differs from the
# one stored beside its result, or the result is missing. File dates are never compared.
define stage
	@mkdir -p $(STAMPS) $(STAGES)
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log in $(STAGES)/$(1).log"; \
	  ( $(5) ) > $(STAGES)/$(1).log 2>&1 || { tail -20 $(STAGES)/$(1).log; exit 1; }; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/synth_keep.tcl $(FUNC_SDC)
SYNTH_NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v

.PHONY: synth
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_NETLIST),$(DONT_USE_CELLS) $(FLOW_HOME),\
	  $(ORFS) clean_synth && $(ORFS) synth)

# FLOORPLAN
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_DIR)/scripts/floorplan.tcl $(SHARED_SCRIPTS) $(FUNC_SDC)
FLOORPLAN_DB := $(STAGES)/2_floorplan.odb

.PHONY: floorplan
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_DB),$(FLOW_HOME),\
	  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) OUTPUT=$(FLOORPLAN_DB) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl)

# PLACEMENT
PLACE_INPUTS := $(FLOORPLAN_DB) $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
                $(SHARED_SCRIPTS) $(FUNC_SDC)
PLACE_ODB := $(STAGES)/3_place.odb

.PHONY: place
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_ODB),$(FLOW_HOME) $(NUM_CORES),\
	  INPUT=$(FLOORPLAN_DB) SDC_FILE=$(FUNC_SDC) OUTPUT=$(PLACE_ODB) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/place.tcl)

# REPORTS ON THE PLACED DESIGN
.PHONY: place-report trunk-layers synth-cells
place-report: place
	INPUT=$(PLACE_ODB) SDC_FILE=$(FUNC_SDC) $(OPENROAD) $(FLOW_DIR)/scripts/report_placed.tcl \
	  > $(STAGES)/place_report.log 2>&1
	grep -A2000 '^worst slack max' $(STAGES)/place_report.log | head -60

trunk-layers: place
	INPUT=$(PLACE_ODB) SDC_FILE=$(FUNC_SDC) $(OPENROAD) $(FLOW_DIR)/scripts/trunk_layers.tcl

synth-cells: synth
	python3 $(FLOW_DIR)/scripts/synthesis_cells.py $(WORK_HOME)/reports/asap7/rfs/base/synth_stat.txt \
	  > $(DESIGN_ROOT)/runs/synthesis_cells.rst
