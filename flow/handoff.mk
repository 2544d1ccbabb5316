RUN ?= unnamed
HANDOFF_OUT ?= $(BUILD)/handoff

.PHONY: handoff

# views of the final database, collected, read back and listed with their checksums
handoff: final views lane-report
	@echo "flow: handoff to $(HANDOFF_OUT)"
	@cd $(ROOT) && python3 scripts/handoff_collect.py $(FLOW_OUT) $(HANDOFF_OUT)
	@cd $(ROOT) && HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) scripts/handoff.tcl
	@cd $(ROOT) && python3 scripts/handoff_manifest.py $(HANDOFF_OUT) '$(RUN)'
