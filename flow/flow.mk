FLOW_OUT ?= $(BUILD)/flow
FILES_F ?= rtl/files.f
FLOW_ENV := FLOW_OUT=$(FLOW_OUT) FILES_F=$(FILES_F) THREADS=$(THREADS)
REPORT_CORNERS := SS FF
DESIGN := drumlin_rqp

# stage sections of flow/settings.tcl, in flow order
FLOW_SECTIONS := kit|synthesis|floorplan|macros|pins|taps|power|placement|routing estimate|clock trees|eco|reports|checks
settings_upto = awk -v stage='$(1)' '/^\# ($(FLOW_SECTIONS))$$/ { if (found) exit; if (substr($$0, 3) == stage) found = 1 } { print }' $(ROOT)/flow/settings.tcl

# A stage reruns only when the content of its inputs changes: its stamp is rewritten only then.
# $(1) stage, $(2) input files, $(3) its settings section
define stamp
	@mkdir -p $(FLOW_OUT)/stamps
	@{ cd $(ROOT) && sha256sum $(2) && $(call settings_upto,$(3)) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage name for the log, $(2) command
define run
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); cd $(ROOT) && $(FLOW_ENV) $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_OUT)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_OUT)/logs/$(1).log"; exit 1; }; \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

OPENROAD := openroad -no_init -exit
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^ *[-+]/d' $(ROOT)/$(FILES_F))
OPEN_TCL := flow/open.tcl
CONSTRAINTS := constraints/budget.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

.PHONY: synth floorplan placed ci-flow check-floorplan signoff-early FORCE
FORCE:

synth: $(FLOW_OUT)/synth/$(DESIGN).v
floorplan: $(FLOW_OUT)/power/$(DESIGN).odb
placed: $(FLOW_OUT)/placed/$(DESIGN).odb $(foreach corner,$(REPORT_CORNERS),$(FLOW_OUT)/reports/timing_placed_$(corner).txt) \
  $(FLOW_OUT)/reports/route_estimate.txt

# synthesis
$(FLOW_OUT)/stamps/synth: FORCE
	$(call stamp,synth,flow/synth.tcl $(FILES_F) $(RTL_FILES),synthesis)
$(FLOW_OUT)/synth/$(DESIGN).v: $(FLOW_OUT)/stamps/synth
	$(call run,synth,yosys -c flow/synth.tcl)

# floorplan: outline, macros, pins, taps and the power grid
$(FLOW_OUT)/stamps/floorplan: $(FLOW_OUT)/synth/$(DESIGN).v FORCE
	$(call stamp,floorplan,flow/floorplan.tcl $(OPEN_TCL) $<,floorplan)
$(FLOW_OUT)/floorplan/$(DESIGN).odb: $(FLOW_OUT)/stamps/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_OUT)/stamps/macros: $(FLOW_OUT)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,macros,flow/macros.tcl $(OPEN_TCL) $<,macros)
$(FLOW_OUT)/macros/$(DESIGN).odb: $(FLOW_OUT)/stamps/macros
	$(call run,macros,$(OPENROAD) flow/macros.tcl)

$(FLOW_OUT)/stamps/pins: $(FLOW_OUT)/macros/$(DESIGN).odb FORCE
	$(call stamp,pins,flow/pins.tcl $(OPEN_TCL) $<,pins)
$(FLOW_OUT)/pins/$(DESIGN).odb: $(FLOW_OUT)/stamps/pins
	$(call run,pins,$(OPENROAD) flow/pins.tcl)

$(FLOW_OUT)/stamps/taps: $(FLOW_OUT)/pins/$(DESIGN).odb FORCE
	$(call stamp,taps,flow/taps.tcl $(OPEN_TCL) $<,taps)
$(FLOW_OUT)/taps/$(DESIGN).odb: $(FLOW_OUT)/stamps/taps
	$(call run,taps,$(OPENROAD) flow/taps.tcl)

$(FLOW_OUT)/stamps/power: $(FLOW_OUT)/taps/$(DESIGN).odb FORCE
	$(call stamp,power,flow/power.tcl $(OPEN_TCL) $<,power)
$(FLOW_OUT)/power/$(DESIGN).odb: $(FLOW_OUT)/stamps/power
	$(call run,power,$(OPENROAD) flow/power.tcl)

# placement
$(FLOW_OUT)/stamps/global: $(FLOW_OUT)/power/$(DESIGN).odb FORCE
	$(call stamp,global,flow/global_place.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,placement)
$(FLOW_OUT)/global/$(DESIGN).odb: $(FLOW_OUT)/stamps/global
	$(call run,global,$(OPENROAD) flow/global_place.tcl)

$(FLOW_OUT)/stamps/placed: $(FLOW_OUT)/global/$(DESIGN).odb FORCE
	$(call stamp,placed,flow/detail_place.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,placement)
$(FLOW_OUT)/placed/$(DESIGN).odb: $(FLOW_OUT)/stamps/placed
	$(call run,placed,$(OPENROAD) flow/detail_place.tcl)

# reports: one corner a session
$(FLOW_OUT)/stamps/report: $(FLOW_OUT)/placed/$(DESIGN).odb FORCE
	$(call stamp,report,flow/report.tcl flow/route_estimate.tcl $(OPEN_TCL) $(CONSTRAINTS) $<,reports)
$(FLOW_OUT)/reports/timing_placed_%.txt: $(FLOW_OUT)/stamps/report
	$(call run,report_$*,CORNER=$* STAGE=placed $(OPENROAD) flow/report.tcl)
$(FLOW_OUT)/reports/route_estimate.txt: $(FLOW_OUT)/stamps/report
	$(call run,route_estimate,$(OPENROAD) flow/route_estimate.tcl)

# continuous integration: through global placement, then the checks in both modes
ci-flow: $(FLOW_OUT)/global/$(DESIGN).odb
	$(call run,check_global_flow,MODE=flow $(OPENROAD) flow/check_global.tcl)
	$(call run,check_global_shift,MODE=shift $(OPENROAD) flow/check_global.tcl)

check-floorplan: $(FLOW_OUT)/placed/$(DESIGN).odb
	cd $(ROOT) && $(FLOW_ENV) STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(FLOW_OUT)/placed/$(DESIGN).odb
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff_early
