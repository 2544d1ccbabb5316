RUN ?= unnamed
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_OUT)_logs
HANDOFF_JOBS ?= 4

.PHONY: handoff handoff-1.0 handoff-package

# release 1.1: views of the ECO layout in $(ECO1).
# The -o keeps the lane reports from rebuilding the ECO layout through the stamps of the released flow.
handoff: eco1-final eco1-views
	@$(ECO1_MAKE) -o $(ECO1)/final/$(DESIGN).odb lane-report
	@$(ECO1_MAKE) handoff-package

# release 1.0: views of the final database in $(FLOW_OUT)
handoff-1.0: final views lane-report
	@$(MAKE) --no-print-directory handoff-package

# views of a built layout collected, read back and listed with their checksums (FLOW_OUT=... HANDOFF_OUT=...)
handoff-package:
	@echo "flow: handoff of $(FLOW_OUT) to $(HANDOFF_OUT)"
	@cd $(ROOT) && python3 scripts/handoff_collect.py $(FLOW_OUT) $(HANDOFF_OUT)
	@cd $(ROOT) && python3 scripts/handoff_sdc.py --jobs $(HANDOFF_JOBS) $(FLOW_OUT) $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@cd $(ROOT) && HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) scripts/handoff.tcl
	@cd $(ROOT) && python3 scripts/handoff_manifest.py $(HANDOFF_OUT) '$(RUN)'
