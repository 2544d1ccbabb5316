# drumlin_rqp: build from a clean checkout with the installed tools

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all help
all: placed

help:
	@echo "targets: sim bench xcheck model synth floorplan placed check-floorplan signoff-early routed eco tuned final views own-checks handoff pin-map integration-figures layout-picture signoff clean"

include tb/bench.mk
include model/murphi/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/picture.mk
include flow/integration.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# the whole sign-off: every stage to GDS, the hand-off views, the command and the project's own checks; a miss in
# the own checks fails the target once sign-off has run too
.PHONY: signoff
signoff: final views
	@status=0; $(MAKE) --no-print-directory -k own-checks || status=1; \
	  echo "signoff run signoff/drumlin_rqp.toml"; \
	  signoff run signoff/drumlin_rqp.toml -D flow=$(patsubst $(ROOT)/%,%,$(FLOW_OUT)) --out $(BUILD)/signoff/drumlin_rqp || status=1; \
	  [ $$status -eq 0 ] || echo "make signoff: an own check or sign-off failed"; exit $$status
