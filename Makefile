# drumlin_rqp: build from a clean checkout with the installed tools

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all help
all: placed

help:
	@echo "targets: sim bench xcheck model synth floorplan placed check-floorplan signoff-early routed final views own-checks layout-picture signoff clean"

include tb/bench.mk
include model/murphi/model.mk
include flow/flow.mk
include flow/backend.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# the whole sign-off: every stage to GDS, the hand-off views, the command and the project's own checks
.PHONY: signoff
signoff: final views own-checks
	signoff run signoff/drumlin_rqp.toml -D flow=$(patsubst $(ROOT)/%,%,$(FLOW_OUT)) --out $(BUILD)/signoff/drumlin_rqp
