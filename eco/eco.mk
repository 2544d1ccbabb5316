# Release 1.1: the functional ECO on the released layout.
# RTL freeze holds: the RTL, bench and test changes are patches, applied here to a copy under build/eco1/src.
# The layout starts from release 1.0's final database, which the frozen flow builds in $(FLOW_OUT).

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/1.1/*.patch))
ECO1_COPIED := rtl tb tests model macros design.json
ECO1_RUN := FLOW_OUT=$(ECO1) THREADS=$(BACKEND_THREADS) $(OPENROAD)
# the tuned stage may swap clock cells for SLVT twins, so it and every session that reads its layout read the SLVT
# views too; the stages before it read LVT and RVT, as released
ECO1_VT := L R SL
ECO1_MAKE := $(MAKE) --no-print-directory FLOW_OUT=$(ECO1) VT_TAGS="$(ECO1_VT)"
# held nets that the router may route again where they block a changed net, each listed in the report
ECO1_RELEASE := 30
# held: the changed nets routed with every other wire held, in a scratch session where they are special nets;
# held-clock: the same with only the clock nets held (release 1.0's wiring where a clock net's connections and
# cells are unchanged) and every other signal net routed again; clock: the clock nets' wires kept in the database
# in the same way and every other signal net routed again in place (release 1.1's layout, run r22); whole: every
# signal net routed again (the fallback, release 1.1's first layout of run r20)
ECO1_ROUTE ?= clock
ifeq ($(filter $(ECO1_ROUTE),held held-clock clock whole),)
$(error ECO1_ROUTE must be held, held-clock, clock or whole, not '$(ECO1_ROUTE)')
endif
eco1_route_held = ECO_RELEASE=$(ECO1_RELEASE) ECO_IN=$(1) ECO_OUT=$(2) THREADS=$(BACKEND_THREADS) \
  $(if $(filter held-clock,$(ECO1_ROUTE)),ROUTE_HELD_KEEP=clock ROUTE_HELD_FROM=$(ECO1)/start/$(DESIGN).def) \
  $(OPENROAD) eco/route_held.tcl
# $(3), with the clock route: the DEF whose clock wiring the route takes for clock nets that have no wires, or with
# $(4) set, for every clock net (the route after the repair on extracted wires takes the first route's)
eco1_route_whole = ECO_IN=$(1) ECO_OUT=$(2) FLOW_OUT=$(2) THREADS=$(BACKEND_THREADS) \
  $(if $(filter clock,$(ECO1_ROUTE)),ECO_KEEP_CLOCK_FROM=$(3) $(if $(4),ECO_CLOCK_WIRES_STALE=1)) $(OPENROAD) eco/eco1_reroute.tcl
# the scripts that a route stage runs, and so its stamp's inputs
ECO1_ROUTE_SCRIPTS = $(if $(filter whole clock,$(ECO1_ROUTE)),eco/eco1_reroute.tcl,eco/route_held.tcl eco/route_held.py) \
  eco/route_procs.tcl $(if $(filter clock,$(ECO1_ROUTE)),eco/route_held.py)
eco1_route = $(if $(filter whole clock,$(ECO1_ROUTE)),$(call eco1_route_whole,$(1),$(2),$(3),$(4)),$(call eco1_route_held,$(1),$(2)))

.PHONY: eco1-src eco1-synth eco1-patch eco1 eco1-final eco1-views eco1-own-checks eco1-wiring signoff-eco1

eco1-src: $(ECO1_SRC)/design.json
eco1-patch: $(ECO1)/patch/edits.tcl
eco1: $(ECO1)/tuned/$(DESIGN).odb

# A stage reruns only when the content of its inputs changes. $(1) stage, $(2) inputs, $(3) a setting
define eco1_stamp
	@mkdir -p $(ECO1)/stamps
	@{ cd $(ROOT) && sha256sum $(2) && echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage name for the log, $(2) command
define eco1_step
	@mkdir -p $(ECO1)/logs
	@echo "eco1: $(1)"
	@start=$$(date +%s); cd $(ROOT) && $(2) > $(ECO1)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO1)/logs/$(1).log; echo "eco1: $(1) failed, see $(ECO1)/logs/$(1).log"; exit 1; }; \
	  echo "eco1: $(1) took $$(( $$(date +%s) - start )) s"
endef

# the patched copy, and a design description whose paths point into it
$(ECO1_SRC)/design.json: $(ECO1_PATCHES) eco/eco1_design.py $(shell find $(filter-out design.json,$(ECO1_COPIED)) -type f) design.json
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1_design.py $(ECO1_SRC) $(patsubst $(ROOT)/%,%,$(ECO1_SRC))

# the patched RTL, synthesized by the released synthesis script; equivalence proves the layout against it.
# The synthesis rule of flow.mk builds it, in a folder of its own.
eco1-synth: $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO1)/flow FILES_F=$(patsubst $(ROOT)/%,%,$(ECO1_SRC))/rtl/files.f

# release 1.0's final database, netlist and scan chains, the start of the ECO
$(ECO1)/stamps/start: $(FLOW_OUT)/final/$(DESIGN).odb $(FLOW_OUT)/final/$(DESIGN).v FORCE
	$(call eco1_stamp,start,$(FLOW_OUT)/final/$(DESIGN).odb $(FLOW_OUT)/final/$(DESIGN).def $(FLOW_OUT)/final/$(DESIGN).v \
	  $(FLOW_OUT)/reports/scan_chain_order.txt)
$(ECO1)/start/$(DESIGN).odb: $(ECO1)/stamps/start
	mkdir -p $(ECO1)/start $(ECO1)/reports
	cp $(FLOW_OUT)/final/$(DESIGN).odb $(FLOW_OUT)/final/$(DESIGN).def $(FLOW_OUT)/final/$(DESIGN).v $(FLOW_OUT)/final/$(DESIGN).gds \
	  $(FLOW_OUT)/reports/scan_chain_order.txt $(ECO1)/start/

# the patch logic for one channel, mapped with the released libraries
$(ECO1)/stamps/delta: FORCE
	$(call eco1_stamp,delta,eco/eco1_delta.sv eco/eco1_delta.tcl flow/settings.tcl)
$(ECO1)/delta/eco1_delta.v: $(ECO1)/stamps/delta
	$(call eco1_step,delta,ECO1_OUT=$(ECO1)/delta yosys -c eco/eco1_delta.tcl)

# the edits: registers whose next state changed, the patch logic on released nets, checked by simulation
$(ECO1)/stamps/patch: $(ECO1)/start/$(DESIGN).odb eco1-synth $(ECO1)/delta/eco1_delta.v FORCE
	$(call eco1_stamp,patch,eco/eco1_patch.py eco/eco1_netlist.py $(ECO1)/start/$(DESIGN).v $(ECO1)/start/$(DESIGN).def \
	  $(ECO1)/flow/synth/$(DESIGN).v $(ECO1)/delta/eco1_delta.v)
$(ECO1)/patch/edits.tcl: $(ECO1)/stamps/patch
	$(call eco1_step,patch,python3 eco/eco1_patch.py $(ECO1)/start/$(DESIGN).v $(ECO1)/start/$(DESIGN).def \
	  $(ECO1)/flow/synth/$(DESIGN).v $(ECO1)/delta/eco1_delta.v $(ECO1)/patch)

# edits applied, the new registers stitched into the scan chains (release 1.1's chain order goes to reports/), new
# cells legalised with every released cell locked, changed nets' wires removed
$(ECO1)/stamps/patched: $(ECO1)/patch/edits.tcl FORCE
	$(call eco1_stamp,patched,eco/eco1_apply.tcl eco/eco1_scan.tcl $(OPEN_TCL) flow/settings.tcl $(ECO1)/start/$(DESIGN).odb \
	  $(ECO1)/start/scan_chain_order.txt $<)
$(ECO1)/patched/$(DESIGN).odb: $(ECO1)/stamps/patched
	$(call eco1_step,patched,ECO1_START=$(ECO1)/start/$(DESIGN).odb ECO1_EDITS=$(ECO1)/patch/edits.tcl $(ECO1_RUN) eco/eco1_apply.tcl)

# Slew, setup and hold repaired on the placement's estimate, the changed nets routed, and the repair run again on
# extracted wires with its nets routed. Stage folders differ from the flow's, whose rules also exist in the
# sub-makes below under FLOW_OUT=$(ECO1).
# Before routing, the whole route's form estimates every net from a global route, with the released wires removed;
# the held route keeps them and estimates from the placement.
ECO1_PRE_PARASITICS = $(if $(filter held,$(ECO1_ROUTE)),placement,global)
$(ECO1)/stamps/prerepaired: $(ECO1)/patched/$(DESIGN).odb FORCE
	$(call eco1_stamp,prerepaired,eco/eco1_repair.tcl $(OPEN_TCL) flow/settings.tcl $(CONSTRAINTS) $<,$(ECO1_PRE_PARASITICS))
$(ECO1)/prerepaired/$(DESIGN).odb: $(ECO1)/stamps/prerepaired
	$(call eco1_step,prerepaired,ECO1_START=$(ECO1)/start/$(DESIGN).odb ECO1_STAGE_IN=patched ECO1_STAGE_OUT=prerepaired \
	  ECO1_PARASITICS=$(ECO1_PRE_PARASITICS) $(ECO1_RUN) eco/eco1_repair.tcl)

$(ECO1)/stamps/eco1_routed: $(ECO1)/prerepaired/$(DESIGN).odb FORCE
	$(call eco1_stamp,routed,$(ECO1_ROUTE_SCRIPTS) $(OPEN_TCL) flow/settings.tcl $<,$(ECO1_ROUTE))
$(ECO1)/patch_routed/$(DESIGN).odb: $(ECO1)/stamps/eco1_routed
	$(call eco1_step,routed,$(call eco1_route,$(ECO1)/prerepaired/$(DESIGN).odb,$(ECO1)/patch_routed,$(ECO1)/start/$(DESIGN).def))

$(ECO1)/stamps/repaired: $(ECO1)/patch_routed/$(DESIGN).odb FORCE
	$(call eco1_stamp,repaired,eco/eco1_repair.tcl $(OPEN_TCL) flow/settings.tcl $(CONSTRAINTS) $<)
$(ECO1)/repaired/$(DESIGN).odb: $(ECO1)/stamps/repaired
	$(call eco1_step,repaired,ECO1_START=$(ECO1)/start/$(DESIGN).odb ECO1_STAGE_IN=patch_routed ECO1_STAGE_OUT=repaired \
	  ECO1_PARASITICS=extracted $(ECO1_RUN) eco/eco1_repair.tcl)

# the last stage's database goes where the finishing script reads it
$(ECO1)/stamps/repair_routed: $(ECO1)/repaired/$(DESIGN).odb FORCE
	$(call eco1_stamp,repair_routed,$(ECO1_ROUTE_SCRIPTS) $(OPEN_TCL) flow/settings.tcl $<,$(ECO1_ROUTE) clock wiring of the first route)
$(ECO1)/repair_routed/$(DESIGN).odb: $(ECO1)/stamps/repair_routed
	$(call eco1_step,repair_routed,$(call eco1_route,$(ECO1)/repaired/$(DESIGN).odb,$(ECO1)/repair_routed,$(ECO1)/patch_routed/$(DESIGN).def,stale))

# in place: clock cells swapped for their SLVT twins where a clock's insertion delay is too long, and lane output
# drivers for their LVT twins where a lane's window is too wide
$(ECO1)/stamps/tuned: $(ECO1)/repair_routed/$(DESIGN).odb FORCE
	$(call eco1_stamp,tuned,eco/eco1_tune.tcl flow/annotate.tcl scripts/lane_procs.tcl $(OPEN_TCL) flow/settings.tcl $(CONSTRAINTS) $<,$(ECO1_VT))
$(ECO1)/tuned/$(DESIGN).odb: $(ECO1)/stamps/tuned
	$(call eco1_step,tuned,VT_TAGS="$(ECO1_VT)" ECO1_STAGE_IN=repair_routed ECO1_STAGE_OUT=tuned ECO1_TUNE_STEP=choose $(ECO1_RUN) eco/eco1_tune.tcl)
	$(call eco1_step,tuned_apply,VT_TAGS="$(ECO1_VT)" ECO1_STAGE_IN=repair_routed ECO1_STAGE_OUT=tuned ECO1_TUNE_STEP=apply $(ECO1_RUN) eco/eco1_tune.tcl)
	mkdir -p $(ECO1)/eco && cp $@ $(ECO1)/eco/$(DESIGN).odb

# fill, final database, netlist, GDS and spare list by the released finishing script; views and own checks alike.
# The released rules build them in sub-makes, with the ECO's database taken as it is.
eco1-final: $(ECO1)/tuned/$(DESIGN).odb
	@$(ECO1_MAKE) -o $(ECO1)/eco/$(DESIGN).odb final
eco1-views: eco1-final
	@$(ECO1_MAKE) -o $(ECO1)/final/$(DESIGN).odb views
eco1-own-checks: eco1-final eco1-wiring eco1-scan-check eco1-scan-check-test $(ECO1_SRC)/design.json
	@$(ECO1_MAKE) -o $(ECO1)/final/$(DESIGN).odb SCAN_SIM_SCRIPT=$(patsubst $(ROOT)/%,%,$(ECO1_SRC))/tests/scan/run_scan_shift.sh \
	  own-checks

# release 1.1's chains traced in the final netlist against the order that its patched stage wrote (design review E8):
# every scan flip-flop on one chain, chains equal within a domain; and the same check seen to fail on that order
# with the first two registers of chain 2 swapped
.PHONY: eco1-scan-check eco1-scan-check-test
eco1-scan-check: eco1-final
	$(call eco1_step,scan_check,python3 eco/eco1_scan_check.py $(ECO1)/final/$(DESIGN).v $(ECO1)/reports/scan_chain_order.txt \
	  $(ECO1)/reports/eco1_scan_check.txt)
eco1-scan-check-test: eco1-final
	awk '$$1 == 2 { first = $$4; $$4 = $$5; $$5 = first } { print }' $(ECO1)/reports/scan_chain_order.txt \
	  > $(ECO1)/reports/scan_chain_order_swapped.txt
	@if python3 eco/eco1_scan_check.py $(ECO1)/final/$(DESIGN).v $(ECO1)/reports/scan_chain_order_swapped.txt \
	  $(ECO1)/reports/eco1_scan_check_swapped.txt > /dev/null; then \
	  echo "eco1-scan-check-test: FAIL, the check passed a swapped order"; exit 1; fi
	@grep -q '^FAULT chain 2: traced' $(ECO1)/reports/eco1_scan_check_swapped.txt \
	  || { echo "eco1-scan-check-test: FAIL, the check failed without the chain 2 fault"; exit 1; }
	@echo "eco1-scan-check-test: PASS, the swapped order fails the check"

# nets rerouted and layers changed against release 1.0; fails on a changed net left without wires, with the held
# route on a change outside the ECO's nets, and with the held-clock route on a clock net changed outside them. The
# clock route, which lets the router move a clock wire where it must, counts and lists its changed clock nets.
eco1-wiring: eco1-final
	$(call eco1_step,wiring,python3 eco/eco1_layers.py $(if $(filter whole clock,$(ECO1_ROUTE)),--whole)$(if $(filter held-clock,$(ECO1_ROUTE)),--clock-held) \
	  $(ECO1)/start/$(DESIGN).def $(ECO1)/final/$(DESIGN).def \
	  $(ECO1)/reports/eco1_wiring.txt $(ECO1)/patched/changed_nets.txt $(ECO1)/prerepaired/changed_nets.txt \
	  $(ECO1)/repaired/changed_nets.txt)

# sign-off of release 1.1, the project's own checks with it, then release 1.1's targets against release 1.0; a
# miss in the own checks fails the target once sign-off and the targets have run too
signoff-eco1: eco1-final eco1-views eco1-wiring $(ECO1_SRC)/design.json
	@status=0; $(MAKE) --no-print-directory -k eco1-own-checks || status=1; \
	  echo "signoff run signoff/drumlin_rqp_eco1.toml"; \
	  signoff run signoff/drumlin_rqp_eco1.toml --out $(BUILD)/signoff/drumlin_rqp_eco1 || status=1; \
	  python3 eco/eco1_targets.py check eco/1.0_figures.csv $(BUILD)/signoff/drumlin_rqp_eco1/report.json \
	    $(ECO1)/reports $(ECO1)/reports/eco1_targets.txt || status=1; \
	  [ $$status -eq 0 ] || echo "make signoff-eco1: an own check, sign-off or a release 1.1 target failed"; exit $$status

# release 1.0's figures for that comparison (eco/1.0_figures.csv, committed), from its sign-off run and own checks
.PHONY: eco1-reference
eco1-reference:
	cd $(ROOT) && python3 eco/eco1_targets.py reference eco/1.0_figures.csv $(patsubst $(ROOT)/%,%,$(BUILD)/signoff/drumlin_rqp/report.json \
	  $(FLOW_OUT)/reports)

# bench, four-state simulation and the 1.0 failure of the patched bench
-include eco/bench.mk

# the README's picture, the pin map and the integration figures from the release 1.1 layout
.PHONY: eco1-picture eco1-pin-map eco1-integration-figures
eco1-picture: eco1-final
	@$(ECO1_MAKE) -o $(ECO1)/final/$(DESIGN).odb layout-picture
eco1-pin-map: eco1-views
	@$(ECO1_MAKE) -o $(ECO1)/final/$(DESIGN).odb -o $(ECO1)/views/$(DESIGN)_SS.lib pin-map
eco1-integration-figures: eco1-final
	@$(ECO1_MAKE) -o $(ECO1)/final/$(DESIGN).odb integration-figures
