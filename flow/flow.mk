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
# Placement, the tree, routing and the ECO time the functional constraints with the test ports
# free, so that the shift mode's ports and trees are repaired as well.
FLOW_SDC := $(FLOW_DIR)/rfs_flow.sdc $(FUNC_SDC)
SHARED_SCRIPTS := $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/settings.tcl

# The platform's own list is replaced, so it is repeated here with DFFHQx4 added.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SPACED TRUNK
# With SPACED_TRUNK = 1 the tree stage spaces the trunk cells around the leaves and checks the
# clock budgets, the trunk pass opens windows around each trunk pin and is followed by repair
# passes, every later route holds the trunk, and a clock ECO follows the route. With 0 the flow
# is release 1.1's. The sixth full pass signed off with 1. TRUNK_CROSS_NET = 1 also keeps trunk cells of different nets 1 um apart in x;
# on one placement the repair passes cleared the trunk without it (trunk record, fifth attempt).
SPACED_TRUNK ?= 1
TRUNK_CROSS_NET ?= 0
TRUNK_SETTINGS := SPACED_TRUNK=$(SPACED_TRUNK) TRUNK_CROSS_NET=$(TRUNK_CROSS_NET)

# OPENMP
# Every tool call of the flow runs with OMP_DYNAMIC=false, whatever the caller's environment says:
# with OMP_DYNAMIC=true the OpenMP runtime may give a parallel region fewer threads than asked on a
# loaded machine, and the detailed router then stops with DRT-0623. The export covers every
# recipe, the flow's own and the checks'; the prefix below makes each tool call say so.
OMP_SETTINGS := OMP_DYNAMIC=false
export OMP_DYNAMIC := false

ORFS := $(OMP_SETTINGS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
# ECO_EDGE_NETS = 1 makes an ECO route destroy and route again the nets whose kept wire leaves a
# pin at a gcell edge (eco_route.tcl). Release 1.2 was routed without it, so the base keeps it off.
OPENROAD := $(OMP_SETTINGS) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) $(TRUNK_SETTINGS) ECO_EDGE_NETS=0 openroad -exit -no_init -threads $(NUM_CORES)

# MACHINE RECORD
# Each make run that reaches a stage first writes the record of its machine into the build folder
# (scripts/machine_record.sh), and each stage that runs stores the record's digest beside its stamp
# (STAGE.machine), so that a build names the machine of every stage. The record is not an input of
# any stage.
BUILD_DIR := $(abspath $(WORK_HOME)/..)
MACHINE_RECORD := $(BUILD_DIR)/machine.txt

.PHONY: machine-record
machine-record:
	@$(DESIGN_ROOT)/scripts/machine_record.sh $(BUILD_DIR)

# STAGE DIGESTS
# After a stage, and when its inputs are unchanged, scripts/stage_digests.py writes the SHA-256 of
# each database that the stage saved beside it (FILE.sha256) and prints it; 'make digests' prints
# the build's whole list, and scripts/stage_digests.py compare names the first stage whose digest
# differs from a committed list. $(1): level, $(2): stage, $(3): the level's work folder
stage_digest = python3 $(DESIGN_ROOT)/scripts/stage_digests.py write $(1) $(2) $(3)

.PHONY: digests
digests:
	@python3 $(DESIGN_ROOT)/scripts/stage_digests.py list $(BUILD_DIR)

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs' content (and settings) differs from the
# one stored beside its result, or the result is missing. File dates are never compared.
define stage
	@mkdir -p $(STAMPS) $(STAGES)
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1) $(STAMPS)/$(1).machine; \
	  echo "$(1): running, log in $(STAGES)/$(1).log"; \
	  ( $(5) ) > $(STAGES)/$(1).log 2>&1 || { tail -20 $(STAGES)/$(1).log; exit 1; }; \
	  echo $$hash > $(STAMPS)/$(1); \
	  { sha256sum < $(MACHINE_RECORD) 2>/dev/null || echo "no machine record"; } | cut -c1-64 > $(STAMPS)/$(1).machine; \
	fi; \
	$(call stage_digest,base,$(1),$(WORK_HOME))
endef

# SYNTHESIS
SYNTH_INPUTS := $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/synth_keep.tcl $(FUNC_SDC)
SYNTH_NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v

.PHONY: synth
synth: machine-record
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
                $(FLOW_DIR)/scripts/spare_plan.tcl $(FLOW_DIR)/scripts/spare_cells.tcl \
                $(SHARED_SCRIPTS) $(FLOW_SDC)
PLACE_ODB := $(STAGES)/3_place.odb

.PHONY: place
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_ODB),$(FLOW_HOME) $(NUM_CORES),\
	  INPUT=$(FLOORPLAN_DB) SDC_FILE=$(firstword $(FLOW_SDC)) OUTPUT=$(PLACE_ODB) \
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

# STAGES AFTER PLACEMENT
BACK_SCRIPTS := $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/settings.tcl $(FLOW_DIR)/scripts/padding.tcl \
                $(FLOW_DIR)/scripts/trunk_cells.tcl $(FLOW_DIR)/scripts/clock_nets.tcl $(FLOW_DIR)/scripts/leaf_balance.tcl
# The routes after the tree hold the trunk.
TRUNK_HOLD := $(FLOW_DIR)/scripts/trunk_hold.tcl
FINAL := $(WORK_HOME)/final
VIEWS := $(WORK_HOME)/views
REPORTS := $(WORK_HOME)/reports/back
BACK_ENV := SDC_FILE=$(firstword $(FLOW_SDC)) REPORTS=$(REPORTS) FINAL=$(FINAL) VIEWS=$(VIEWS)
FINISH_ENV := SDC_FILE=$(FUNC_SDC) REPORTS=$(REPORTS) FINAL=$(FINAL) VIEWS=$(VIEWS)

# CLOCK TREE
# With the spaced trunk the stage ends on the clock budgets, read on placement estimates, and
# fails where one is missed.
BUDGET_SCRIPTS := $(FLOW_DIR)/scripts/clock_budget.tcl $(DESIGN_ROOT)/scripts/clock_network.tcl
CTS_INPUTS := $(PLACE_ODB) $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/scan_restitch.tcl $(BACK_SCRIPTS) \
              $(BUDGET_SCRIPTS) $(FLOW_SDC)
CTS_ODB := $(STAGES)/4_cts.odb
clock_budget = for corner in TT SS; do BUDGET_CORNER=$$corner BUDGET_DB=$(1) BUDGET_SPEF=$(2) \
  BUDGET_LEAVES=$(3)_$$corner.txt BUDGET_STRICT=$(4) SDC_FILE=$(firstword $(FLOW_SDC)) \
  $(OPENROAD) $(FLOW_DIR)/scripts/clock_budget.tcl || exit 1; done

.PHONY: cts
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(CTS_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),\
	  mkdir -p $(REPORTS) && INPUT=$(PLACE_ODB) TREE_OUTPUT=$(STAGES)/4_1_tree.odb OUTPUT=$(CTS_ODB) $(BACK_ENV) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl && \
	  if [ "$(SPACED_TRUNK)" = 1 ]; then $(call clock_budget,$(CTS_ODB),,$(REPORTS)/cts_leaves,1); fi)

# ROUTING
ROUTE_INPUTS := $(CTS_ODB) $(FLOW_DIR)/scripts/route.tcl $(BACK_SCRIPTS) $(TRUNK_HOLD) $(FLOW_SDC)
ROUTE_ODB := $(STAGES)/5_route.odb

.PHONY: route
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),\
	  mkdir -p $(REPORTS) && INPUT=$(CTS_ODB) OUTPUT=$(ROUTE_ODB) $(BACK_ENV) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/route.tcl)

# CLOCK ECO
AUDIT_SCRIPT := $(DESIGN_ROOT)/scripts/rule_audit.tcl
# With the spaced trunk, the leaves are judged on the routed database's extracted parasitics
# against the clock budgets, and a leaf over one is changed by clock_eco.tcl. eco_route.tcl routes
# the changed nets with the rest of the trunk held. Whether or not a leaf changed, the trunk repair
# passes of route.tcl then route again each trunk net left with wire below M6, alone and with the
# wires around it held, until none is left, and the rule audit reads the result.
CLOCK_ECO_ODB := $(STAGES)/5_clock.odb
CLOCK_PLACED := $(STAGES)/5_clock_placed.odb
CLOCK_ECO_SCRIPTS := $(FLOW_DIR)/scripts/clock_eco.tcl $(FLOW_DIR)/scripts/eco_extract.tcl \
                     $(FLOW_DIR)/scripts/route.tcl $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh \
                     $(BUDGET_SCRIPTS) $(BACK_SCRIPTS) $(TRUNK_HOLD) $(AUDIT_SCRIPT) $(FLOW_SDC)
CLOCK_REPAIR = INPUT=$(1) OUTPUT=$(2) ROUTE_PASS=repair $(BACK_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/route.tcl

.PHONY: clock-eco
clock-eco: route
ifeq ($(SPACED_TRUNK),1)
	$(call stage,clock_eco,$(ROUTE_ODB) $(CLOCK_ECO_SCRIPTS),$(CLOCK_ECO_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),\
	  mkdir -p $(REPORTS) && INPUT=$(ROUTE_ODB) SPEF=$(REPORTS)/clock_eco_start.spef \
	    $(OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl && \
	  $(call clock_budget,$(ROUTE_ODB),$(REPORTS)/clock_eco_start.spef,$(REPORTS)/clock_eco_leaves,0) && \
	  rm -f $(STAGES)/5_clock_trunk*.odb && \
	  INPUT=$(ROUTE_ODB) LEAVES_TT=$(REPORTS)/clock_eco_leaves_TT.txt LEAVES_SS=$(REPORTS)/clock_eco_leaves_SS.txt \
	    ECO_PLACED=$(CLOCK_PLACED) OUTPUT=$(STAGES)/5_clock_trunk0.odb $(BACK_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/clock_eco.tcl && \
	  { test -f $(STAGES)/5_clock_trunk0.odb || \
	    ECO_ROUND=clock ECO_PLACED=$(CLOCK_PLACED) ECO_PINS=$(REPORTS)/eco_clock_pins.txt \
	      OUTPUT=$(STAGES)/5_clock_trunk0.odb $(BACK_ENV) $(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl; } && \
	  for round in 1 2 3 4 5 6; do \
	    $(call CLOCK_REPAIR,$(STAGES)/5_clock_trunk$$((round - 1)).odb,$(STAGES)/5_clock_trunk$$round.odb) \
	      > $(REPORTS)/clock_repair$$round.log 2>&1 || exit 1; \
	    grep '^trunk repair' $(REPORTS)/clock_repair$$round.log; \
	    grep -q '^trunk repair: 0 nets with' $(REPORTS)/clock_repair$$round.log && break; \
	  done && \
	  cp $(STAGES)/5_clock_trunk$$round.odb $(CLOCK_ECO_ODB) && \
	  INPUT=$(CLOCK_ECO_ODB) SPEF=$(REPORTS)/clock_eco_end.spef $(OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl && \
	  $(call clock_budget,$(CLOCK_ECO_ODB),$(REPORTS)/clock_eco_end.spef,$(REPORTS)/clock_eco_after,0) && \
	  { AUDIT_DB=$(CLOCK_ECO_ODB) AUDIT_REPORT=$(REPORTS)/clock_eco_audit.rpt $(OPENROAD) $(AUDIT_SCRIPT); \
	    test $$? -le 1 && grep -E '^(PASS|FAIL)' $(REPORTS)/clock_eco_audit.rpt; })
ECO_START := $(CLOCK_ECO_ODB)
else
	@echo "clock_eco: not run, since SPACED_TRUNK is 0"
ECO_START := $(ROUTE_ODB)
endif

# ECO ON THE ROUTED DATABASE
# Four rounds, each judged on parasitics extracted from the database it starts from: extraction,
# repair and legalization in one session, then the detailed route in sessions of its own. A round
# with nothing to repair copies its input. The first two repair setup, hold and slew (eco.tcl); the
# third sizes up the drivers of nets still over the slew limit (eco_drive.tcl); the last repairs
# setup to a margin set from sign-off's reading (eco_setup.tcl).
ECO_SCRIPTS := $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_extract.tcl \
               $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route.sh $(BACK_SCRIPTS) $(TRUNK_HOLD) $(FLOW_SDC)
ECO_ODB := $(STAGES)/6_eco.odb
ECO2_ODB := $(STAGES)/6_eco2.odb
ECO3_ODB := $(STAGES)/6_eco3.odb
ECO4_ODB := $(STAGES)/6_eco4.odb

# $(1): round, $(2): input database, $(3): output database, $(4): repair script
define eco_round
	  mkdir -p $(REPORTS) && export ECO_ROUND=$(1) && INPUT=$(2) SPEF=$(REPORTS)/eco$(1)_start.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl && \
	  INPUT=$(2) SPEF=$(REPORTS)/eco$(1)_start.spef ECO_PLACED=$(STAGES)/6_eco$(1)_placed.odb \
	    ECO_PINS=$(REPORTS)/eco$(1)_pins.txt OUTPUT=$(3) $(BACK_ENV) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/$(4) && \
	  { test -f $(3) || ECO_PLACED=$(STAGES)/6_eco$(1)_placed.odb ECO_PINS=$(REPORTS)/eco$(1)_pins.txt \
	    OUTPUT=$(3) $(BACK_ENV) $(FLOW_DIR)/scripts/eco_route.sh $(OPENROAD) $(FLOW_DIR)/scripts/eco_route.tcl; }
endef

.PHONY: eco eco2 eco3 eco4
eco: clock-eco
	$(call stage,eco,$(ECO_START) $(ECO_SCRIPTS),$(ECO_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),$(call eco_round,1,$(ECO_START),$(ECO_ODB),eco.tcl))

eco2: eco
	$(call stage,eco2,$(ECO_ODB) $(ECO_SCRIPTS),$(ECO2_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),$(call eco_round,2,$(ECO_ODB),$(ECO2_ODB),eco.tcl))

eco3: eco2
	$(call stage,eco3,$(ECO2_ODB) $(ECO_SCRIPTS) $(FLOW_DIR)/scripts/eco_drive.tcl,$(ECO3_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),$(call eco_round,3,$(ECO2_ODB),$(ECO3_ODB),eco_drive.tcl))

eco4: eco3
	$(call stage,eco4,$(ECO3_ODB) $(ECO_SCRIPTS) $(FLOW_DIR)/scripts/eco_setup.tcl,$(ECO4_ODB),$(FLOW_HOME) $(NUM_CORES) $(TRUNK_SETTINGS),$(call eco_round,4,$(ECO3_ODB),$(ECO4_ODB),eco_setup.tcl))

# FINAL DATABASE, NETLIST, PARASITICS AND ABSTRACT
FINISH_INPUTS := $(ECO4_ODB) $(FLOW_DIR)/scripts/finish.tcl $(BACK_SCRIPTS) $(FUNC_SDC)
FINAL_ODB := $(FINAL)/rfs.odb

.PHONY: finish
finish: eco4
	$(call stage,finish,$(FINISH_INPUTS),$(FINAL_ODB),$(FLOW_HOME),\
	  mkdir -p $(FINAL) $(VIEWS) && INPUT=$(ECO4_ODB) $(FINISH_ENV) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl)

# GDS
# The layer map's LEF paths count from the DEF's folder, so the .lyt is made there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram_256x64.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
FINAL_GDS := $(FINAL)/rfs.gds

.PHONY: gds
gds: finish
	$(call stage,gds,$(FINAL_ODB) $(FINAL)/rfs.def,$(FINAL_GDS),$(FLOW_HOME),\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL)/rfs.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL) && \
	  cd $(FINAL) && $(OMP_SETTINGS) GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rfs -rd in_def=$(FINAL)/rfs.def \
	    -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$(FINAL_GDS) -rd tech_file=$(FINAL)/rfs.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# HAND-OFF VIEWS
# The finish stage writes the netlist without fill and taps and the parasitics; every other view
# is written here from the final database, each group a stage of its own, and then each view is
# read back in a fresh session. The kit's extraction rules hold one RC corner, so the one SPEF
# serves all three Liberty corners.
VIEWS_THREADS := 2
VIEWS_OPENROAD := $(OMP_SETTINGS) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_ENV := FINAL=$(FINAL) VIEWS=$(VIEWS) SPEF=$(VIEWS)/rfs.spef
VIEWS_CORNERS := SS TT FF
SHIFT_SDC := $(FLOW_DIR)/rfs_shift.sdc
READBACK := $(VIEWS)/readback
VIEWS_SCRIPTS := $(FLOW_DIR)/scripts

# Mode constraints, written back out of a session after the tree, so that they stand alone.
VIEWS_SDC_INPUTS := $(FINAL_ODB) $(VIEWS)/rfs.spef $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl \
                    $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_SCRIPTS)/views_corner.tcl

.PHONY: views-sdc
views-sdc: finish
	$(call stage,views_sdc,$(VIEWS_SDC_INPUTS),$(VIEWS)/rfs_func_model.sdc,$(FLOW_HOME),\
	  CORNER=SS MODE_SDC=$(FUNC_SDC) $(VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_sdc.tcl && \
	  CORNER=SS MODE_SDC=$(SHIFT_SDC) $(VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_sdc.tcl)

# Timing models of the functional mode, one corner a session.
VIEWS_LIBERTY_INPUTS := $(FINAL_ODB) $(VIEWS)/rfs.spef $(VIEWS)/rfs_func_model.sdc \
                        $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/views_corner.tcl

.PHONY: views-liberty
views-liberty: views-sdc
	$(call stage,views_liberty,$(VIEWS_LIBERTY_INPUTS),$(VIEWS)/rfs_FF.lib,$(FLOW_HOME) $(VIEWS_CORNERS),\
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner MODEL_SDC=$(VIEWS)/rfs_func_model.sdc $(VIEWS_ENV) \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_model.tcl || exit 1; \
	  done)

# Abstract and the netlist with fill and taps.
VIEWS_ABSTRACT_INPUTS := $(FINAL_ODB) $(VIEWS_SCRIPTS)/views_abstract.tcl $(VIEWS_SCRIPTS)/load.tcl

.PHONY: views-abstract
views-abstract: finish
	$(call stage,views_abstract,$(VIEWS_ABSTRACT_INPUTS),$(VIEWS)/rfs_physical.v,$(FLOW_HOME),\
	  $(VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_abstract.tcl)

# Rule-audit report of the final database. Its violations are the report's content and do not
# stop the views; a report that lacks a result is caught by the read-back.

.PHONY: views-audit
views-audit: finish
	$(call stage,views_audit,$(FINAL_ODB) $(AUDIT_SCRIPT),$(VIEWS)/rule_audit.rpt,$(FLOW_HOME),\
	  AUDIT_DB=$(FINAL_ODB) AUDIT_REPORT=$(VIEWS)/rule_audit.rpt $(VIEWS_OPENROAD) $(AUDIT_SCRIPT); \
	  test $$? -le 1 && test -s $(VIEWS)/rule_audit.rpt)

# READ-BACK
# Each view is read in a fresh session: the abstract alone on the technology LEF, the timing
# models, both netlists linked on their own, each mode's constraints on the netlist with the
# parasitics, and the GDS in KLayout. The figures go to readback.rpt; a view that cannot be read
# or disagrees with the database fails the target.
VIEWS_FILES := $(addprefix $(VIEWS)/,rfs.lef rfs.v rfs_physical.v rfs.spef rfs_func.sdc rfs_shift.sdc \
               rule_audit.rpt $(foreach corner,$(VIEWS_CORNERS),rfs_$(corner).lib))
READBACK_INPUTS := $(FINAL_ODB) $(FINAL_GDS) $(VIEWS_FILES) $(wildcard $(VIEWS_SCRIPTS)/views_readback*) \
                   $(DESIGN_ROOT)/signoff/rfs.toml $(DESIGN_ROOT)/signoff/rfs.limits.toml
READBACK_ENV := $(VIEWS_ENV) READBACK=$(READBACK) CORNER=SS NETLIST=$(VIEWS)/rfs.v

.PHONY: views
views: gds views-sdc views-liberty views-abstract views-audit
	$(call stage,views_readback,$(READBACK_INPUTS),$(VIEWS)/readback.rpt,$(FLOW_HOME),\
	  rm -rf $(READBACK) && mkdir -p $(READBACK) && \
	  $(VIEWS_ENV) READBACK=$(READBACK) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_lef.tcl && \
	  $(VIEWS_ENV) READBACK=$(READBACK) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_database.tcl && \
	  $(VIEWS_ENV) READBACK=$(READBACK) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_liberty.tcl && \
	  $(READBACK_ENV) READBACK_FILE=$(READBACK)/netlist.txt \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(READBACK_ENV) READBACK_FILE=$(READBACK)/netlist_physical.txt NETLIST=$(VIEWS)/rfs_physical.v \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(READBACK_ENV) READBACK_FILE=$(READBACK)/netlist_func.txt MODE_SDC=$(VIEWS)/rfs_func.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(READBACK_ENV) READBACK_FILE=$(READBACK)/netlist_shift.txt MODE_SDC=$(VIEWS)/rfs_shift.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_readback_netlist.tcl && \
	  $(VIEWS_ENV) READBACK=$(READBACK) DESIGN_ROOT=$(DESIGN_ROOT) GDS=$(FINAL_GDS) \
	    $${PYTHON_EXE:-python3} $(VIEWS_SCRIPTS)/views_readback.py)
	@cat $(VIEWS)/readback.rpt

# LAYOUT PICTURE OF THE ROUTED DESIGN
.PHONY: layout-routed
layout-routed: finish
	$${PYTHON_EXE:-python3} $(DESIGN_ROOT)/scripts/layout_picture.py $(FINAL)/rfs.def \
	  $(DESIGN_ROOT)/runs/layout_routed.png $(GDS_LEFS)
