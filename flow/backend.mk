BACKEND_THREADS := 8
BACKEND_RUN := THREADS=$(BACKEND_THREADS) $(OPENROAD)
# the tuned stage may swap clock cells for their SLVT twins, so it and every session that reads its layout read the
# SLVT views too; the stages before it read LVT and RVT only
LATE_VT := L R SL
LATE_RUN := VT_TAGS="$(LATE_VT)" $(BACKEND_RUN)
BACKEND_SETTINGS := checks
VIEW_CORNERS := SS TT FF
SIGNOFF_CORNERS := SS FF
SCAN_SIM_STAGE ?= final
# the scan-shift test
SCAN_SIM_SCRIPT ?= tests/scan/run_scan_shift.sh

.PHONY: scan cts routed eco tuned final gds views lane-report clock-report slvt-report scan-sim own-checks

scan: $(FLOW_OUT)/scan/$(DESIGN).odb
cts: $(FLOW_OUT)/cts/$(DESIGN).odb
routed: $(FLOW_OUT)/routed/$(DESIGN).odb
eco: $(FLOW_OUT)/eco/$(DESIGN).odb
tuned: $(FLOW_OUT)/tuned/$(DESIGN).odb
final: $(FLOW_OUT)/final/$(DESIGN).odb
gds: $(FLOW_OUT)/final/$(DESIGN).gds
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/views/$(DESIGN)_$(corner).lib)

# scan: flip-flops to scan twins, chains stitched by location
$(FLOW_OUT)/stamps/scan: $(FLOW_OUT)/placed/$(DESIGN).odb FORCE
	$(call stamp,scan,flow/scan.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/scan/$(DESIGN).odb: $(FLOW_OUT)/stamps/scan
	$(call run,scan,$(BACKEND_RUN) flow/scan.tcl)

# clock trees, trunk delay, repair at both corners
$(FLOW_OUT)/stamps/cts: $(FLOW_OUT)/scan/$(DESIGN).odb FORCE
	$(call stamp,cts,flow/cts.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/cts/$(DESIGN).odb: $(FLOW_OUT)/stamps/cts
	$(call run,cts,$(BACKEND_RUN) flow/cts.tcl)

# global and detailed routing
$(FLOW_OUT)/stamps/routed: $(FLOW_OUT)/cts/$(DESIGN).odb FORCE
	$(call stamp,routed,flow/route.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/routed/$(DESIGN).odb: $(FLOW_OUT)/stamps/routed
	$(call run,routed,$(BACKEND_RUN) flow/route.tcl)

# repair on extracted wires, only new and resized cells moved, changed nets routed again
$(FLOW_OUT)/stamps/eco: $(FLOW_OUT)/routed/$(DESIGN).odb FORCE
	$(call stamp,eco,flow/eco.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/eco/$(DESIGN).odb: $(FLOW_OUT)/stamps/eco
	$(call run,eco,$(BACKEND_RUN) flow/eco.tcl)

# in place, with no wire changed: clock cells for SLVT twins where a clock's insertion delay is too long, lane
# output drivers for LVT twins where a lane's window is too wide, then setup and slew; chosen in one session,
# applied in a second one that never extracts
$(FLOW_OUT)/stamps/tuned: $(FLOW_OUT)/eco/$(DESIGN).odb FORCE
	$(call stamp,tuned,flow/tune.tcl flow/annotate.tcl scripts/lane_procs.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/tuned/$(DESIGN).odb: $(FLOW_OUT)/stamps/tuned
	$(call run,tuned,TUNE_STAGE_IN=eco TUNE_STAGE_OUT=tuned TUNE_STEP=choose $(LATE_RUN) flow/tune.tcl)
	$(call run,tuned_apply,TUNE_STAGE_IN=eco TUNE_STAGE_OUT=tuned TUNE_STEP=apply $(LATE_RUN) flow/tune.tcl)

# fill, final database and netlist, GDS and the spare-cell list
$(FLOW_OUT)/stamps/final: $(FLOW_OUT)/tuned/$(DESIGN).odb FORCE
	$(call stamp,final,flow/finish.tcl $(OPEN_TCL) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/final/$(DESIGN).odb: $(FLOW_OUT)/stamps/final
	$(call run,final,$(LATE_RUN) flow/finish.tcl)
$(FLOW_OUT)/final/$(DESIGN).gds $(FLOW_OUT)/final/$(DESIGN).v: $(FLOW_OUT)/final/$(DESIGN).odb

# hand-off views, one corner a session
$(FLOW_OUT)/stamps/views: $(FLOW_OUT)/final/$(DESIGN).odb FORCE
	$(call stamp,views,flow/views.tcl flow/annotate.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,$(BACKEND_SETTINGS))
$(FLOW_OUT)/views/$(DESIGN)_%.lib: $(FLOW_OUT)/stamps/views
	$(call run,views_$*,CORNER=$* $(LATE_RUN) flow/views.tcl)

# timing of a stage at one corner, one corner a session (timing-cts-SS, timing-routed-FF, ...)
timing-cts-%: $(FLOW_OUT)/cts/$(DESIGN).odb
	$(call run,timing_cts_$*,CORNER=$* STAGE=cts $(BACKEND_RUN) flow/timing_report.tcl)
timing-routed-%: $(FLOW_OUT)/routed/$(DESIGN).odb
	$(call run,timing_routed_$*,CORNER=$* STAGE=routed $(BACKEND_RUN) flow/timing_report.tcl)
timing-eco-%: $(FLOW_OUT)/eco/$(DESIGN).odb
	$(call run,timing_eco_$*,CORNER=$* STAGE=eco $(BACKEND_RUN) flow/timing_report.tcl)
timing-final-%: $(FLOW_OUT)/final/$(DESIGN).odb
	$(call run,timing_final_$*,CORNER=$* STAGE=final $(LATE_RUN) flow/timing_report.tcl)

# own checks: each exits non-zero on a miss or when it cannot run
lane-report: $(foreach corner,$(SIGNOFF_CORNERS),lane-report-$(corner))
lane-report-%: $(FLOW_OUT)/final/$(DESIGN).odb
	$(call run,lane_window_$*,CORNER=$* STAGE=final $(LATE_RUN) scripts/lane_window.tcl)

clock-report: $(foreach corner,$(SIGNOFF_CORNERS),clock-report-$(corner))
clock-report-%: $(FLOW_OUT)/final/$(DESIGN).odb
	$(call run,clock_report_$*,CORNER=$* STAGE=final $(LATE_RUN) scripts/clock_report.tcl)

slvt-report: $(FLOW_OUT)/final/$(DESIGN).odb
	$(call run,slvt_share,STAGE=final $(LATE_RUN) scripts/slvt_share.tcl)

scan-sim: $(FLOW_OUT)/$(SCAN_SIM_STAGE)/$(DESIGN).odb
	$(call run,scan_sim,$(SCAN_SIM_SCRIPT) $(FLOW_OUT)/$(SCAN_SIM_STAGE)/$(DESIGN).v \
	  $(FLOW_OUT)/reports/scan_chain_order.txt $(FLOW_OUT)/scan_sim)

own-checks: lane-report clock-report slvt-report scan-sim

# the parasitics check of the own checks, seen to fail on a session whose extraction was never read back
.PHONY: annotation-test
annotation-test: $(FLOW_OUT)/final/$(DESIGN).odb
	$(call run,annotation_test,$(LATE_RUN) tests/flow/annotation_unread.tcl)
