# ============================================================================
# backend.mk  Clock tree, routing, finish, ECO, views and own checks
# ============================================================================

# Included by the root Makefile, whose stamp and run macros it uses.

VIEWS        := $(FLOW)/views
VIEW_CORNERS := ss tt ff
BACKEND      := $(SETUP) flow/report.tcl
SIM_SCRIPTS  := scripts/sim_cells.py signoff/snaefell_iqc.toml $(wildcard models/*.sv)

.PHONY: cts grt route finish eco views own-checks

cts:    $(FLOW)/4_cts.odb
grt:    $(FLOW)/5_2_grt.odb
route:  $(FLOW)/5_route.odb
eco:    $(FLOW)/5_eco.odb
finish: $(FLOW)/6_final.odb
views:  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/snaefell_iqc_$(corner).lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(STAMPS)/4_cts.md5: $(FLOW)/3_place.odb flow/cts.tcl flow/clock_tree.tcl flow/scan.tcl flow/slice.tcl flow/legalize.tcl flow/repair.tcl $(BACKEND) FORCE
	$(stamp)

$(STAMPS)/5_grt.md5: $(FLOW)/4_cts.odb flow/grt.tcl flow/legalize.tcl flow/repair.tcl $(BACKEND) FORCE
	$(stamp)

$(STAMPS)/5_route.md5: $(FLOW)/5_2_grt.odb flow/drt.tcl flow/report.tcl $(SETUP) FORCE
	$(stamp)

$(STAMPS)/5_spef.md5: $(FLOW)/5_route.odb flow/extract.tcl flow/config.tcl FORCE
	$(stamp)

$(STAMPS)/5_eco.md5: $(FLOW)/5_route.odb $(FLOW)/5_route.spef flow/eco.tcl flow/legalize.tcl $(BACKEND) FORCE
	$(stamp)

$(STAMPS)/6_final.md5: $(FLOW)/5_eco.odb flow/finish.tcl scripts/gds_stream.py scripts/placement_picture.py $(BACKEND) FORCE
	$(stamp)

$(STAMPS)/views_%.md5: $(FLOW)/6_final.odb flow/views.tcl flow/config.tcl constraints/func.sdc FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW)/4_cts.odb: $(STAMPS)/4_cts.md5
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

$(FLOW)/5_2_grt.odb: $(STAMPS)/5_grt.md5
	$(call run,5_grt,$(OPENROAD) flow/grt.tcl)

$(FLOW)/5_route.odb: $(STAMPS)/5_route.md5
	$(call run,5_route,$(OPENROAD) flow/drt.tcl)

$(FLOW)/5_route.spef: $(STAMPS)/5_spef.md5
	$(call run,5_spef,env EXTRACT_DB=$(FLOW)/5_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(FLOW)/5_eco.odb: $(STAMPS)/5_eco.md5
	$(call run,5_eco,$(OPENROAD) flow/eco.tcl)

$(FLOW)/6_final.odb: $(STAMPS)/6_final.md5
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.gds $(FLOW)/6_final.spef: $(FLOW)/6_final.odb

# One session a corner, one after the other: each takes all the threads.
$(VIEWS)/snaefell_iqc_%.lib: $(STAMPS)/views_%.md5
	$(call run,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/snaefell_iqc_tt.lib: | $(VIEWS)/snaefell_iqc_ss.lib
$(VIEWS)/snaefell_iqc_ff.lib: | $(VIEWS)/snaefell_iqc_tt.lib

# ----------------------------------------------------------------------------
# Own checks on the final block
# ----------------------------------------------------------------------------
# Each prints one verdict line, and all run before the target fails.
define backend_check
	@$(2) > $(LOGS)/$(1).log 2>&1 || echo "$(1)" >> $(LOGS)/own_checks.failed; \
	  grep -h "^\(PASS\|FAIL\) " $(LOGS)/$(1).log || { echo "FAIL $(1): no verdict"; echo "$(1)" >> $(LOGS)/own_checks.failed; }
endef

own-checks: $(FLOW)/6_final.odb $(REPORTS)/scan_chains.txt scripts/clock_check.tcl scripts/slice_check.tcl \
            scripts/scan_shift_sim.py scripts/reset_sim.py $(SIM_SCRIPTS)
	@rm -f $(LOGS)/own_checks.failed
	$(call backend_check,clock_check,env CHECK_DB=$(FLOW)/6_final.odb $(OPENROAD) scripts/clock_check.tcl)
	$(call backend_check,slice_check,env CHECK_DB=$(FLOW)/6_final.odb $(OPENROAD) scripts/slice_check.tcl)
	$(call backend_check,scan_shift_sim,env CHECK_NETLIST=$(FLOW)/6_final.v python3 scripts/scan_shift_sim.py)
	$(call backend_check,reset_sim,env CHECK_NETLIST=$(FLOW)/6_final.v python3 scripts/reset_sim.py)
	$(call backend_check,reset_sim_synth,env CHECK_NETLIST=$(FLOW)/1_synth.v CHECK_WORK=$(FLOW)/sim/reset_synth python3 scripts/reset_sim.py)
	@test ! -f $(LOGS)/own_checks.failed
