# ============================================================================
# Makefile  Flow stages and own checks of snaefell_iqc
# ============================================================================

FLOW     := build/flow
STAMPS   := $(FLOW)/stamps
LOGS     := $(FLOW)/logs
REPORTS  := $(FLOW)/reports
OPENROAD := openroad -no_init -exit
YOSYS    := yosys

RTL_FILES ?= rtl/iqc_pkg.sv $(filter-out rtl/iqc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

SETUP := flow/config.tcl flow/setup.tcl constraints/func.sdc

CHECKS := utilization vt_share pins macros keepouts layers scan

.PHONY: synth floorplan place ci-flow checks clean FORCE
.DELETE_ON_ERROR:

synth:     $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
place:     $(FLOW)/3_place.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the md5 of its stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on content, never on file dates.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,stage,command): logs the stage and records its run time.
define run
	@echo "== $(1)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit $$status; fi
endef

$(STAMPS)/1_synth.md5: $(RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(stamp)

$(STAMPS)/2_1_floorplan.md5: $(FLOW)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(SETUP) FORCE
	$(stamp)

$(STAMPS)/2_2_pdn.md5: $(FLOW)/2_1_floorplan.odb flow/pdn.tcl $(SETUP) FORCE
	$(stamp)

$(STAMPS)/3_1_global.md5: $(FLOW)/2_floorplan.odb flow/place.tcl flow/slice.tcl flow/scan.tcl flow/report.tcl $(SETUP) FORCE
	$(stamp)

$(STAMPS)/3_2_detail.md5: $(FLOW)/3_1_global.odb flow/detail.tcl flow/legalize.tcl flow/report.tcl $(SETUP) FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW)/1_synth.v: $(STAMPS)/1_synth.md5
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.md5
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/2_floorplan.odb: $(STAMPS)/2_2_pdn.md5
	$(call run,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/3_1_global.odb: $(STAMPS)/3_1_global.md5
	$(call run,3_1_global,$(OPENROAD) flow/place.tcl)

$(FLOW)/3_place.odb: $(STAMPS)/3_2_detail.md5
	$(call run,3_2_detail,$(OPENROAD) flow/detail.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call own_checks,database,checks): each named own check, each with its verdict line.
define own_checks
	@status=0; for check in $(2); do \
	  env CHECK_DB=$(1) $(OPENROAD) scripts/check_$$check.tcl > $(LOGS)/check_$$check.log 2>&1 \
	    || status=1; \
	  grep -h "^\(PASS\|FAIL\) " $(LOGS)/check_$$check.log || { echo "FAIL $$check: no verdict"; status=1; }; \
	done; exit $$status
endef

# CI: through global placement, then the flow's gates and the own checks.
ci-flow: $(FLOW)/3_1_global.odb
	$(call run,check_flow,env CHECK_DB=$(FLOW)/3_1_global.odb $(OPENROAD) scripts/check_flow.tcl)
	@grep -h "^\(PASS\|FAIL\) " $(LOGS)/check_flow.log
	$(call own_checks,$(FLOW)/3_1_global.odb,$(CHECKS))

checks: $(FLOW)/3_place.odb
	$(call own_checks,$(FLOW)/3_place.odb,$(CHECKS))

clean:
	rm -rf $(FLOW)

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/snaefell_iqc.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  ?=

.PHONY: ci ci-function ci-early model-test signoff

model-test:
	python3 -m pytest -q model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci-function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_1_global.odb --out $(SIGNOFF_OUT)/ci-early

# The function checks and the flow run side by side.
ci: model-test
	@mkdir -p $(LOGS)
	$(MAKE) ci-function > $(LOGS)/ci-function.log 2>&1 & function_job=$$!; \
	  $(MAKE) ci-early; flow_status=$$?; \
	  wait $$function_job; function_status=$$?; \
	  tail -20 $(LOGS)/ci-function.log; \
	  test $$flow_status -eq 0 -a $$function_status -eq 0

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------
.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/mutants/prove.py

# ----------------------------------------------------------------------------
# Back end and sign-off
# ----------------------------------------------------------------------------
include flow/backend.mk

.PHONY: final-checks

# The final database holds no keep-outs, which steer placement only and are
# checked on the placed database.
final-checks: $(FLOW)/6_final.odb
	$(call own_checks,$(FLOW)/6_final.odb,$(filter-out keepouts,$(CHECKS)))

# Every check runs, and the target fails if any of them failed. The command's
# own verdict is its last line.
signoff: $(FLOW)/6_final.odb
	@status=0; \
	  $(MAKE) final-checks || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) views || status=1; \
	  signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/snaefell_iqc || status=1; \
	  $(MAKE) -s --no-print-directory power-breakdown || status=1; \
	  exit $$status

# Power by unit and by group from the sign-off power report
.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/snaefell_iqc/power/instances.tsv \
	  --netlist $(FLOW)/6_final.v --out $(REPORTS)/power_breakdown.rst
