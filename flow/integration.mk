INTEGRATION_CORNERS := SS TT FF

.PHONY: pin-map integration-figures

# the pin map page from the abstract, which the SS view session writes
# RUN must name the flow run on the command line or in the environment (make pin-map RUN=r16): a default set in a
# makefile is not passed on, so that the page never names a run that nobody gave
pin-map: $(FLOW_OUT)/views/$(DESIGN)_SS.lib
	cd $(ROOT) && RUN='$(if $(filter command line environment,$(origin RUN)),$(RUN))' \
	  tclsh scripts/pin_map.tcl $(FLOW_OUT)/views/$(DESIGN).lef doc/pin_map.rst

# clock arrivals and forwarded-clock delays for the chip's clock balancing, one corner a session
integration-figures: $(foreach corner,$(INTEGRATION_CORNERS),$(FLOW_OUT)/reports/integration_figures_$(corner).txt)
$(FLOW_OUT)/reports/integration_figures_%.txt: $(FLOW_OUT)/final/$(DESIGN).odb scripts/integration_figures.tcl scripts/open_stage.tcl flow/annotate.tcl
	$(call run,integration_figures_$*,CORNER=$* STAGE=final $(LATE_RUN) scripts/integration_figures.tcl)
