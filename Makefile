# drumlin_rqp: build from a clean checkout with the installed tools

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 4

.PHONY: all help
all: placed

help:
	@echo "targets: sim bench model synth floorplan placed signoff-early check-floorplan clean"

include tb/bench.mk
include model/murphi/model.mk
include flow/flow.mk
include flow/backend.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
