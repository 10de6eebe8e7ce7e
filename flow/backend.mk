# ============================================================================
# backend.mk  Clock tree, routing, finish, ECO, views and own checks
# ============================================================================

# Included by the root Makefile, whose stamp and run macros it uses.

VIEWS        := $(FLOW)/views
VIEW_CORNERS := ss tt ff
VIEW_STEM    := $(VIEWS)/snaefell_iqc
STA          := sta -no_init -exit
BACKEND      := $(SETUP) flow/report.tcl
SIM_SCRIPTS  := scripts/sim_cells.py signoff/snaefell_iqc.toml $(wildcard models/*.sv)

.PHONY: cts grt route finish eco views own-checks

cts:    $(FLOW)/4_cts.odb
grt:    $(FLOW)/5_2_grt.odb
route:  $(FLOW)/5_route.odb
eco:    $(FLOW)/5_eco.odb
finish: $(FLOW)/6_final.odb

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

$(STAMPS)/5_eco.md5: $(FLOW)/5_route.odb $(FLOW)/5_route.spef flow/eco.tcl flow/cut_spacing.tcl flow/legalize.tcl flow/repair.tcl $(BACKEND) FORCE
	$(stamp)

$(STAMPS)/5_eco_slew.md5: $(FLOW)/5_eco.odb $(FLOW)/5_eco.spef flow/eco_slew.tcl flow/recover.tcl flow/cut_spacing.tcl flow/legalize.tcl $(BACKEND) FORCE
	$(stamp)

$(STAMPS)/6_final.md5: $(FLOW)/5_eco_slew.odb flow/finish.tcl scripts/gds_stream.py scripts/placement_picture.py $(BACKEND) FORCE
	$(stamp)

# The pattern stamps are kept, or make would delete them as intermediate
# files and rerun every view session.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/views_$(corner).md5)

$(STAMPS)/views_%.md5: $(FLOW)/6_final.odb $(FLOW)/6_final.gds $(REPORTS)/slice_sites.txt flow/views.tcl \
                       flow/config.tcl constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl FORCE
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

$(FLOW)/5_eco.spef: $(FLOW)/5_eco.odb

$(FLOW)/5_eco_slew.odb: $(STAMPS)/5_eco_slew.md5
	$(call run,5_eco_slew,$(OPENROAD) flow/eco_slew.tcl)

$(FLOW)/6_final.odb: $(STAMPS)/6_final.md5
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.gds $(FLOW)/6_final.spef: $(FLOW)/6_final.odb

$(REPORTS)/slice_sites.txt: $(FLOW)/3_1_global.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session a corner, one after the other: each takes all the threads.
# The SS session also writes the views that have no corner.
$(VIEW_STEM)_%.lib: $(STAMPS)/views_%.md5
	$(call run,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEW_STEM)_tt.lib: | $(VIEW_STEM)_ss.lib
$(VIEW_STEM)_ff.lib: | $(VIEW_STEM)_tt.lib

$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef): $(VIEW_STEM)_%.spef: $(VIEW_STEM)_%.lib
$(addprefix $(VIEW_STEM),.lef .v .gds _slice_sites.txt _func.sdc _shift.sdc): $(VIEW_STEM)_ss.lib

VIEW_FILES := $(addprefix $(VIEW_STEM),.lef .v .gds _slice_sites.txt _func.sdc _shift.sdc) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib $(VIEW_STEM)_$(corner).spef)
VIEW_CHECKS := scripts/check_common.tcl scripts/check_view_gds.py scripts/check_view_lef.tcl \
               scripts/check_view_liberty.tcl scripts/check_view_netlist.tcl scripts/check_view_sites.tcl \
               scripts/check_view_spef.tcl scripts/check_view_sdc.tcl scripts/view_flat_timing.tcl \
               scripts/check_view_timing.tcl

# One check a view, each with its verdict line; the timing checks compare
# the model with the flat block at SS (setup) and FF (hold).
views: $(VIEW_FILES) $(VIEW_CHECKS) flow/config.tcl
	@rm -f $(LOGS)/views.failed
	$(call backend_check,view_gds,klayout -zz -r scripts/check_view_gds.py -rd gds=$(VIEW_STEM).gds \
	  -rd final=$(FLOW)/6_final.gds -rd lef=$(VIEW_STEM).lef -rd top=snaefell_iqc,views)
	$(call backend_check,view_lef,env CHECK_DB=$(FLOW)/6_final.odb $(OPENROAD) scripts/check_view_lef.tcl,views)
	$(call backend_check,view_liberty_ss,env CHECK_CORNER=ss $(STA) scripts/check_view_liberty.tcl,views)
	$(call backend_check,view_liberty_tt,env CHECK_CORNER=tt $(STA) scripts/check_view_liberty.tcl,views)
	$(call backend_check,view_liberty_ff,env CHECK_CORNER=ff $(STA) scripts/check_view_liberty.tcl,views)
	$(call backend_check,view_netlist,$(STA) scripts/check_view_netlist.tcl,views)
	$(call backend_check,view_sites,$(STA) scripts/check_view_sites.tcl,views)
	$(call backend_check,view_spef_ss,env CHECK_CORNER=ss $(STA) scripts/check_view_spef.tcl,views)
	$(call backend_check,view_spef_ff,env CHECK_CORNER=ff $(STA) scripts/check_view_spef.tcl,views)
	$(call backend_check,view_sdc_func,env CHECK_MODE=func $(STA) scripts/check_view_sdc.tcl,views)
	$(call backend_check,view_sdc_shift,env CHECK_MODE=shift $(STA) scripts/check_view_sdc.tcl,views)
	$(call backend_check,view_timing_ss,{ env CHECK_CORNER=ss $(STA) scripts/view_flat_timing.tcl \
	  && env CHECK_CORNER=ss $(STA) scripts/check_view_timing.tcl; },views)
	$(call backend_check,view_timing_ff,{ env CHECK_CORNER=ff $(STA) scripts/view_flat_timing.tcl \
	  && env CHECK_CORNER=ff $(STA) scripts/check_view_timing.tcl; },views)
	@test ! -f $(LOGS)/views.failed

# ----------------------------------------------------------------------------
# Own checks on the final block
# ----------------------------------------------------------------------------
# Each prints one verdict line, and all run before the target fails. The
# third argument names the list of failures (own_checks unless given).
define backend_check
	@$(2) > $(LOGS)/$(1).log 2>&1 || echo "$(1)" >> $(LOGS)/$(or $(3),own_checks).failed; \
	  grep -h "^\(PASS\|FAIL\) " $(LOGS)/$(1).log || { echo "FAIL $(1): no verdict"; echo "$(1)" >> $(LOGS)/$(or $(3),own_checks).failed; }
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
