RUN ?= unnamed
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_OUT)_logs
HANDOFF_JOBS ?= 4

.PHONY: handoff handoff-package

handoff: final views lane-report
	@$(MAKE) --no-print-directory handoff-package

# views of a built layout collected, read back and listed with their checksums (FLOW_OUT=... HANDOFF_OUT=...)
handoff-package:
	@echo "flow: handoff of $(FLOW_OUT) to $(HANDOFF_OUT)"
	@cd $(ROOT) && python3 scripts/handoff_collect.py $(FLOW_OUT) $(HANDOFF_OUT)
	@cd $(ROOT) && VT_TAGS="$(LATE_VT)" python3 scripts/handoff_sdc.py --jobs $(HANDOFF_JOBS) $(FLOW_OUT) $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@cd $(ROOT) && HANDOFF_OUT=$(HANDOFF_OUT) VT_TAGS="$(LATE_VT)" $(OPENROAD) scripts/handoff.tcl
	@cd $(ROOT) && python3 scripts/handoff_manifest.py $(HANDOFF_OUT) '$(RUN)'
