CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/rfs/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# DATABASES
FINAL_DB ?= $(CHECKS_ROOT)/build/rfs/final/rfs.odb
SCAN_DB ?= $(FINAL_DB)
AUDIT_DB ?= $(FINAL_DB)
CLOCK_DB ?= $(FINAL_DB)
SLVT_DB ?= $(FINAL_DB)
SPARE_DB ?= $(FINAL_DB)
TREE_DB ?= $(CHECKS_ROOT)/build/rfs/stages/4_cts.odb

# Parasitics for the clock report, one file a corner; left empty, the report extracts its own.
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=
CLOCK_SDCS ?= $(CHECKS_ROOT)/flow/rfs_func.sdc $(CHECKS_ROOT)/flow/rfs_shift.sdc

.PHONY: own-checks scan-shift reset-xcheck rule-audit trunk-spacing clock-report slvt-share spare-check check-cases

own-checks:
	@failed=0; \
	for target in scan-shift reset-xcheck rule-audit clock-report slvt-share spare-check check-floorplan; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { failed=$$((failed + 1)); echo "own checks: $$target failed"; }; \
	done; \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

scan-shift:
	$(CHECKS_ROOT)/scripts/scan_shift $(SCAN_DB) $(CHECKS_OUT)/scan_shift

# RESET_FILES, a list of RTL files, replaces design.json's (the ECO's patched copy).
RESET_FILES ?=

reset-xcheck:
	$(CHECKS_ROOT)/scripts/reset_xcheck $(CHECKS_OUT)/reset_xcheck $(RESET_FILES)

rule-audit:
	@mkdir -p $(CHECKS_OUT)
	AUDIT_DB=$(AUDIT_DB) AUDIT_REPORT=$(CHECKS_OUT)/rule_audit.rpt \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/rule_audit.tcl > $(CHECKS_OUT)/rule_audit.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/rule_audit.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/rule_audit.rpt

# Trunk cells of the placed tree, before routing. Not among the own checks: the spaced tree of the
# sixth full pass leaves three crowded leaves whose pin windows meet a cell of their net, which the
# trunk repair passes then cleared, and release 1.1's tree is not spaced.
trunk-spacing:
	@mkdir -p $(CHECKS_OUT)
	SPACING_DB=$(TREE_DB) SPACING_REPORT=$(CHECKS_OUT)/trunk_spacing.rpt \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/trunk_spacing.tcl > $(CHECKS_OUT)/trunk_spacing.log 2>&1 \
	  || { grep -E '^(Closest|Touching|Meeting|PASS|FAIL)' $(CHECKS_OUT)/trunk_spacing.log; exit 1; }
	grep -E '^(Closest|Touching|Meeting|PASS|FAIL)' $(CHECKS_OUT)/trunk_spacing.rpt

# Each corner and mode is its own session, so that no two corners' libraries mix.
clock-report:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for corner in SS FF; do \
	  spef=$$( [ $$corner = SS ] && echo '$(CLOCK_SPEF_SS)' || echo '$(CLOCK_SPEF_FF)' ); \
	  for sdc in $(CLOCK_SDCS); do \
	    mode=$$(basename $$sdc .sdc); \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc CLOCK_SPEF=$$spef \
	      CLOCK_REPORT=$(CHECKS_OUT)/clock_$${corner}_$$mode.rpt \
	      $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/clock_report.tcl > $(CHECKS_OUT)/clock_$${corner}_$$mode.log 2>&1 \
	      || failed=$$((failed + 1)); \
	    echo "$$corner $$mode:"; grep -E '^(PASS|FAIL|insertion|skew)' $(CHECKS_OUT)/clock_$${corner}_$$mode.log \
	      || echo "FAIL clock_report: no report, log in $(CHECKS_OUT)/clock_$${corner}_$$mode.log"; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

slvt-share:
	SLVT_DB=$(SLVT_DB) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/slvt_share.tcl 2>&1 | grep -E '^(logic|PASS|FAIL)'; \
	  exit $${PIPESTATUS[0]}

# The spare check reads the flow's libraries and spare plan from this checkout.
SPARE_ENV = FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) FLOW_DIR=$(CHECKS_ROOT)/flow

spare-check:
	@mkdir -p $(CHECKS_OUT)
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(CHECKS_OUT)/spare_check.rpt $(SPARE_ENV) \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/spare_check.tcl > $(CHECKS_OUT)/spare_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/spare_check.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/spare_check.rpt

# FAILING CASES
# Each check runs once on its bad input from tests/cases and must fail there.
CASE_DB ?= $(CHECKS_ROOT)/build/rfs/stages/3_place.odb
CASES_OUT := $(CHECKS_OUT)/cases

check-cases:
	@mkdir -p $(CASES_OUT)
	INPUT=$(CASE_DB) OUTPUT=$(CASES_OUT)/scan_broken.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/scan_shift_broken.tcl
	! $(CHECKS_ROOT)/scripts/scan_shift $(CASES_OUT)/scan_broken.odb $(CASES_OUT)/scan_shift
	! $(CHECKS_ROOT)/scripts/reset_xcheck $(CASES_OUT)/reset_xcheck $(CHECKS_ROOT)/tests/cases/reset_xcheck_unreset.f
	INPUT=$(CASE_DB) OUTPUT=$(CASES_OUT)/audit_broken.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/rule_audit_broken.tcl
	! AUDIT_DB=$(CASES_OUT)/audit_broken.odb AUDIT_REPORT=$(CASES_OUT)/rule_audit.rpt \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/rule_audit.tcl
	cat $(CHECKS_ROOT)/flow/rfs_func.sdc $(CHECKS_ROOT)/tests/cases/clock_slew_limit.sdc > $(CASES_OUT)/clock_slew_limit.sdc
	! CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=SS CLOCK_SDC=$(CASES_OUT)/clock_slew_limit.sdc CLOCK_REPORT=$(CASES_OUT)/clock.rpt \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/clock_report.tcl
	INPUT=$(TREE_DB) OUTPUT=$(CASES_OUT)/tree_broken.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/trunk_spacing_broken.tcl
	! SPACING_DB=$(CASES_OUT)/tree_broken.odb SPACING_REPORT=$(CASES_OUT)/trunk_spacing.rpt \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/trunk_spacing.tcl
	INPUT=$(CASE_DB) OUTPUT=$(CASES_OUT)/slvt_broken.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/slvt_share_broken.tcl
	! SLVT_DB=$(CASES_OUT)/slvt_broken.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/slvt_share.tcl
	INPUT=$(CASE_DB) OUTPUT=$(CASES_OUT)/spare_untied.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/spare_untied.tcl
	! SPARE_DB=$(CASES_OUT)/spare_untied.odb SPARE_REPORT=$(CASES_OUT)/spare_untied.rpt $(SPARE_ENV) \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/spare_check.tcl
	grep '^FAIL ties' $(CASES_OUT)/spare_untied.rpt
	INPUT=$(CASE_DB) OUTPUT=$(CASES_OUT)/spare_unpowered.odb $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/spare_unpowered.tcl
	! SPARE_DB=$(CASES_OUT)/spare_unpowered.odb SPARE_REPORT=$(CASES_OUT)/spare_unpowered.rpt $(SPARE_ENV) \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/spare_check.tcl
	grep '^FAIL supply' $(CASES_OUT)/spare_unpowered.rpt
