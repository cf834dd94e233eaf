# ECO 1 ON RELEASE 1.2
# The base's sources stay as released. The RTL and bench change are patches applied to a copy in
# build/eco1/src, and the layout stages edit a copy of the base's final database.
ECO1_DIR := $(DESIGN_ROOT)/eco/eco1
ECO1_BUILD := $(DESIGN_ROOT)/build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_STAGES := $(ECO1_BUILD)/stages
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/bench.patch
ECO1_COPIED := design.json $(shell cd $(DESIGN_ROOT) && find rtl tb flow model tests -type f | sort)

# $(1): stage, $(2): input files, $(3): result, $(4): settings, $(5): command
define eco1_stage
	@mkdir -p $(ECO1_STAMPS) $(ECO1_STAGES)
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(ECO1_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco1 $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO1_STAMPS)/$(1) $(ECO1_STAMPS)/$(1).machine; \
	  echo "eco1 $(1): running, log in $(ECO1_STAGES)/$(1).log"; \
	  ( $(5) ) > $(ECO1_STAGES)/$(1).log 2>&1 || { tail -20 $(ECO1_STAGES)/$(1).log; exit 1; }; \
	  echo $$hash > $(ECO1_STAMPS)/$(1); \
	  { sha256sum < $(MACHINE_RECORD) 2>/dev/null || echo "no machine record"; } | cut -c1-64 > $(ECO1_STAMPS)/$(1).machine; \
	fi; \
	$(call stage_digest,eco1,$(1),$(ECO1_BUILD))
endef

# PATCHED SOURCES
# build/eco1/src/design.json names the files from the copy's root, for the copy's flow settings;
# build/eco1/design.json names them from the project's root, for the sign-off command.
.PHONY: eco1-src
eco1-src:
	$(call eco1_stage,src,$(addprefix $(DESIGN_ROOT)/,$(ECO1_COPIED)) $(ECO1_PATCHES),$(ECO1_BUILD)/design.json,,\
	  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && \
	  cd $(DESIGN_ROOT) && cp --parents $(ECO1_COPIED) $(ECO1_SRC) && \
	  for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	  python3 $(ECO1_DIR)/design_json.py $(ECO1_SRC)/design.json build/eco1/src > $(ECO1_BUILD)/design.json)

# SYNTHESIS OF THE PATCHED RTL
# The base's settings, read from the copy of flow/config.mk.
ECO1_WORK := $(ECO1_BUILD)/rfs
ECO1_SYNTH := $(ECO1_WORK)/results/asap7/rfs/base/1_2_yosys.v

.PHONY: eco1-synth
eco1-synth: eco1-src
	$(call eco1_stage,synth,$(ECO1_BUILD)/design.json $(shell find $(ECO1_SRC)/rtl $(ECO1_SRC)/flow -type f 2>/dev/null | sort),$(ECO1_SYNTH),$(DONT_USE_CELLS) $(FLOW_HOME),\
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO1_SRC)/flow/config.mk WORK_HOME=$(ECO1_WORK) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' clean_synth synth)

# FUNCTION CHECKS OF THE PATCHED SOURCES
.PHONY: eco1-test
eco1-test: eco1-src
	signoff run signoff/rfs_eco1.toml -j $(TEST_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test_eco1

# STALL COUNTER CELLS
# The counters are mapped on their own onto the base's cells and written as a list for the add stage.
ECO1_LOGIC_INPUTS := $(ECO1_DIR)/stall_counters.sv $(ECO1_DIR)/synth_logic.sh $(ECO1_DIR)/logic_cells.py
ECO1_CELLS := $(ECO1_STAGES)/cells.tcl

.PHONY: eco1-logic
eco1-logic: machine-record
	$(call eco1_stage,logic,$(ECO1_LOGIC_INPUTS),$(ECO1_CELLS),$(FLOW_HOME),\
	  LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM ECO1_DIR=$(ECO1_DIR) WORK=$(ECO1_STAGES)/logic \
	    OUTPUT=$(ECO1_STAGES)/logic.json $(ECO1_DIR)/synth_logic.sh && \
	  python3 $(ECO1_DIR)/logic_cells.py $(ECO1_STAGES)/logic.json > $(ECO1_CELLS))

# LAYOUT STAGES
# Each stage edits the database of the one before, starting from a copy of the base's final
# database. ECO1_AFTER names the base target that makes that database; make signoff builds it.
ECO1_AFTER ?= finish
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) SPACED_TRUNK=1 ECO_EDGE_NETS=1 \
                 openroad -exit -no_init -threads $(NUM_CORES)
ECO1_ENV := SDC_FILE=$(firstword $(FLOW_SDC)) REPORTS=$(ECO1_REPORTS)
ECO1_SETTINGS := $(FLOW_HOME) $(NUM_CORES)

ECO1_ADD_ODB := $(ECO1_STAGES)/1_add.odb
ECO1_PLACE_ODB := $(ECO1_STAGES)/2_place.odb
ECO1_CLOCK_ODB := $(ECO1_STAGES)/3_clock.odb
ECO1_SCAN_ODB := $(ECO1_STAGES)/4_scan.odb
ECO1_STUB_ODB := $(ECO1_STAGES)/5_stub.odb
ECO1_ROUTE_ODB := $(ECO1_STAGES)/6_route.odb
ECO1_REPAIR_ODB := $(ECO1_STAGES)/7_repair.odb
ECO1_FINAL_ODB := $(ECO1_FINAL)/rfs.odb

.PHONY: eco1-add eco1-place eco1-clock eco1-scan eco1-stub eco1-route eco1-repair eco1-finish eco1-gds eco1

eco1-add: eco1-synth eco1-logic $(ECO1_AFTER)
	$(call eco1_stage,add,$(FINAL_ODB) $(ECO1_CELLS) $(ECO1_SYNTH) $(ECO1_DIR)/add.tcl,$(ECO1_ADD_ODB),$(ECO1_SETTINGS),\
	  INPUT=$(FINAL_ODB) CELLS=$(ECO1_CELLS) PATCHED_NETLIST=$(ECO1_SYNTH) OUTPUT=$(ECO1_ADD_ODB) \
	    $(ECO1_OPENROAD) $(ECO1_DIR)/add.tcl)

eco1-place: eco1-add
	$(call eco1_stage,place,$(ECO1_ADD_ODB) $(ECO1_DIR)/place.tcl $(BACK_SCRIPTS),$(ECO1_PLACE_ODB),$(ECO1_SETTINGS),\
	  INPUT=$(ECO1_ADD_ODB) OUTPUT=$(ECO1_PLACE_ODB) $(ECO1_OPENROAD) $(ECO1_DIR)/place.tcl)

# The clock stage ends on the base's clock budgets, read on placement estimates, and fails where
# one is missed.
eco1-clock: eco1-place
	$(call eco1_stage,clock,$(ECO1_PLACE_ODB) $(ECO1_DIR)/clock.tcl $(BACK_SCRIPTS) $(BUDGET_SCRIPTS) $(FLOW_SDC),$(ECO1_CLOCK_ODB),$(ECO1_SETTINGS),\
	  mkdir -p $(ECO1_REPORTS) && INPUT=$(ECO1_PLACE_ODB) OUTPUT=$(ECO1_CLOCK_ODB) $(ECO1_OPENROAD) $(ECO1_DIR)/clock.tcl && \
	  for corner in TT SS; do BUDGET_CORNER=$$corner BUDGET_DB=$(ECO1_CLOCK_ODB) BUDGET_SPEF= \
	    BUDGET_LEAVES=$(ECO1_REPORTS)/clock_leaves_$$corner.txt BUDGET_STRICT=1 SDC_FILE=$(firstword $(FLOW_SDC)) \
	    $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/clock_budget.tcl || exit 1; done)

# The scan order reads clock arrivals on the base's extracted parasitics.
eco1-scan: eco1-clock
	$(call eco1_stage,scan,$(ECO1_CLOCK_ODB) $(ECO1_DIR)/scan.tcl $(VIEWS)/rfs.spef $(FLOW_SDC),$(ECO1_SCAN_ODB),$(ECO1_SETTINGS),\
	  INPUT=$(ECO1_CLOCK_ODB) OUTPUT=$(ECO1_SCAN_ODB) BASE_SPEF=$(VIEWS)/rfs.spef $(ECO1_ENV) \
	    $(ECO1_OPENROAD) $(ECO1_DIR)/scan.tcl)

eco1-stub: eco1-scan
	$(call eco1_stage,stub,$(ECO1_SCAN_ODB) $(ECO1_DIR)/stub.tcl $(TRUNK_HOLD) $(FLOW_DIR)/scripts/clock_nets.tcl,$(ECO1_STUB_ODB),$(ECO1_SETTINGS),\
	  mkdir -p $(ECO1_REPORTS) && INPUT=$(ECO1_SCAN_ODB) OUTPUT=$(ECO1_STUB_ODB) $(ECO1_ENV) $(ECO1_OPENROAD) $(ECO1_DIR)/stub.tcl)

# The base's eco_route.sh and eco_route.tcl route in detail, with the trunk held; the stage ends on
# the rule audit, which must read no trunk wire below M6.
eco1-route: eco1-stub
	$(call eco1_stage,route,$(ECO1_STUB_ODB) $(ECO1_DIR)/route.tcl $(ECO_SCRIPTS) $(AUDIT_SCRIPT),$(ECO1_ROUTE_ODB),$(ECO1_SETTINGS),\
	  mkdir -p $(ECO1_REPORTS) && INPUT=$(ECO1_STUB_ODB) ECO_PLACED=$(ECO1_STAGES)/6_route_placed.odb $(ECO1_ENV) \
	    $(ECO1_OPENROAD) $(ECO1_DIR)/route.tcl && \
	  ECO_ROUND=1 ECO_PLACED=$(ECO1_STAGES)/6_route_placed.odb ECO_PINS=$(ECO1_REPORTS)/route_pins.txt \
	    OUTPUT=$(ECO1_ROUTE_ODB) $(ECO1_ENV) $(FLOW_DIR)/scripts/eco_route.sh $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl && \
	  AUDIT_DB=$(ECO1_ROUTE_ODB) AUDIT_REPORT=$(ECO1_REPORTS)/route_audit.rpt $(ECO1_OPENROAD) $(AUDIT_SCRIPT) && \
	  grep -E '^(PASS|FAIL)' $(ECO1_REPORTS)/route_audit.rpt)

# Timing is read on parasitics extracted from the routed database. The new leaf buffers are sized
# first, at TT alone, for the plan's clock-pin slew budget. Misses on paths through new cells are
# repaired by sizing new cells in place, and the nets of every resized cell are routed again.
eco1-repair: eco1-route
	$(call eco1_stage,repair,$(ECO1_ROUTE_ODB) $(ECO1_DIR)/repair.tcl $(ECO1_DIR)/leaf_size.tcl $(ECO_SCRIPTS),$(ECO1_REPAIR_ODB),$(ECO1_SETTINGS),\
	  INPUT=$(ECO1_ROUTE_ODB) SPEF=$(ECO1_REPORTS)/repair_start.spef $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl && \
	  INPUT=$(ECO1_ROUTE_ODB) SPEF=$(ECO1_REPORTS)/repair_start.spef LEAF_SIZES=$(ECO1_REPORTS)/leaf_sizes.txt \
	    $(ECO1_ENV) $(ECO1_OPENROAD) $(ECO1_DIR)/leaf_size.tcl && \
	  INPUT=$(ECO1_ROUTE_ODB) SPEF=$(ECO1_REPORTS)/repair_start.spef ECO_PLACED=$(ECO1_STAGES)/7_repair_placed.odb \
	    LEAF_SIZES=$(ECO1_REPORTS)/leaf_sizes.txt OUTPUT=$(ECO1_REPAIR_ODB) $(ECO1_ENV) $(ECO1_OPENROAD) $(ECO1_DIR)/repair.tcl && \
	  { test -f $(ECO1_REPAIR_ODB) || ECO_ROUND=1_repair ECO_PLACED=$(ECO1_STAGES)/7_repair_placed.odb \
	    ECO_PINS=$(ECO1_REPORTS)/repair_pins.txt OUTPUT=$(ECO1_REPAIR_ODB) $(ECO1_ENV) \
	    $(FLOW_DIR)/scripts/eco_route.sh $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl; })

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
eco1-finish: eco1-repair
	$(call eco1_stage,finish,$(ECO1_REPAIR_ODB) $(FLOW_DIR)/scripts/finish.tcl $(BACK_SCRIPTS) $(FUNC_SDC),$(ECO1_FINAL_ODB),$(FLOW_HOME),\
	  mkdir -p $(ECO1_FINAL) $(ECO1_VIEWS) && INPUT=$(ECO1_REPAIR_ODB) SDC_FILE=$(FUNC_SDC) FINAL=$(ECO1_FINAL) \
	    VIEWS=$(ECO1_VIEWS) $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/finish.tcl)

eco1-gds: eco1-finish
	$(call eco1_stage,gds,$(ECO1_FINAL_ODB) $(ECO1_FINAL)/rfs.def,$(ECO1_FINAL)/rfs.gds,$(FLOW_HOME),\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO1_FINAL)/rfs.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO1_FINAL) && \
	  cd $(ECO1_FINAL) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rfs -rd in_def=$(ECO1_FINAL)/rfs.def \
	    -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$(ECO1_FINAL)/rfs.gds -rd tech_file=$(ECO1_FINAL)/rfs.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

eco1: eco1-gds eco1-views

# HAND-OFF VIEWS
# The base's view scripts on the ECO's final database, in one stage: mode constraints, timing models
# one corner a session, abstract, rule-audit report, and the read-back of every view.
ECO1_VIEWS_ENV := FINAL=$(ECO1_FINAL) VIEWS=$(ECO1_VIEWS) SPEF=$(ECO1_VIEWS)/rfs.spef
ECO1_READBACK := $(ECO1_VIEWS)/readback
ECO1_READBACK_ENV := $(ECO1_VIEWS_ENV) READBACK=$(ECO1_READBACK) CORNER=SS NETLIST=$(ECO1_VIEWS)/rfs.v
ECO1_VIEWS_INPUTS := $(ECO1_FINAL_ODB) $(ECO1_FINAL)/rfs.gds $(ECO1_VIEWS)/rfs.spef $(FUNC_SDC) $(SHIFT_SDC) \
                     /opt/signoff/sdc.tcl $(wildcard $(VIEWS_SCRIPTS)/views_*) $(VIEWS_SCRIPTS)/timing_model.tcl \
                     $(VIEWS_SCRIPTS)/load.tcl $(AUDIT_SCRIPT) $(DESIGN_ROOT)/signoff/rfs.toml $(DESIGN_ROOT)/signoff/rfs.limits.toml

.PHONY: eco1-views
eco1-views: eco1-gds
	$(call eco1_stage,views,$(ECO1_VIEWS_INPUTS),$(ECO1_VIEWS)/readback.rpt,$(FLOW_HOME) $(VIEWS_CORNERS),\
	  for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    CORNER=SS MODE_SDC=$$sdc $(ECO1_VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_sdc.tcl || exit 1; \
	  done && \
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner MODEL_SDC=$(ECO1_VIEWS)/rfs_func_model.sdc $(ECO1_VIEWS_ENV) \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_model.tcl || exit 1; \
	  done && \
	  $(ECO1_VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_abstract.tcl && \
	  { AUDIT_DB=$(ECO1_FINAL_ODB) AUDIT_REPORT=$(ECO1_VIEWS)/rule_audit.rpt $(VIEWS_OPENROAD) $(AUDIT_SCRIPT); \
	    test $$? -le 1 && test -s $(ECO1_VIEWS)/rule_audit.rpt; } && \
	  rm -rf $(ECO1_READBACK) && mkdir -p $(ECO1_READBACK) && \
	  $(ECO1_VIEWS_ENV) READBACK=$(ECO1_READBACK) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_lef.tcl && \
	  $(ECO1_VIEWS_ENV) READBACK=$(ECO1_READBACK) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_database.tcl && \
	  $(ECO1_VIEWS_ENV) READBACK=$(ECO1_READBACK) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_liberty.tcl && \
	  $(ECO1_READBACK_ENV) READBACK_FILE=$(ECO1_READBACK)/netlist.txt \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(ECO1_READBACK_ENV) READBACK_FILE=$(ECO1_READBACK)/netlist_physical.txt NETLIST=$(ECO1_VIEWS)/rfs_physical.v \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(ECO1_READBACK_ENV) READBACK_FILE=$(ECO1_READBACK)/netlist_func.txt MODE_SDC=$(ECO1_VIEWS)/rfs_func.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(ECO1_READBACK_ENV) READBACK_FILE=$(ECO1_READBACK)/netlist_shift.txt MODE_SDC=$(ECO1_VIEWS)/rfs_shift.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(ECO1_VIEWS_ENV) READBACK=$(ECO1_READBACK) DESIGN_ROOT=$(DESIGN_ROOT) GDS=$(ECO1_FINAL)/rfs.gds \
	    $${PYTHON_EXE:-python3} $(VIEWS_SCRIPTS)/views_readback.py)
	@cat $(ECO1_VIEWS)/readback.rpt

# CLOCK BUDGETS OF THE FINAL DATABASE
# The plan's budgets (TT clock-pin slew 55 ps, SS skew 60 ps and insertion delay 320 ps), read with
# the base's budget script on parasitics extracted from the ECO's final database; a miss fails.
.PHONY: eco1-clock-budgets
eco1-clock-budgets:
	@mkdir -p $(ECO1_BUILD)/checks
	INPUT=$(ECO1_FINAL_ODB) SPEF=$(ECO1_BUILD)/checks/budget.spef $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl \
	  > $(ECO1_BUILD)/checks/budget_extract.log 2>&1
	@for corner in TT SS; do \
	  BUDGET_CORNER=$$corner BUDGET_DB=$(ECO1_FINAL_ODB) BUDGET_SPEF=$(ECO1_BUILD)/checks/budget.spef \
	    BUDGET_LEAVES=$(ECO1_BUILD)/checks/budget_leaves_$$corner.txt BUDGET_STRICT=1 SDC_FILE=$(firstword $(FLOW_SDC)) \
	    $(ECO1_OPENROAD) $(FLOW_DIR)/scripts/clock_budget.tcl > $(ECO1_BUILD)/checks/budget_$$corner.log 2>&1; \
	  status=$$?; grep '^clock budget' $(ECO1_BUILD)/checks/budget_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done
