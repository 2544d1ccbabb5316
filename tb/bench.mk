BENCH_DIR := $(BUILD)/bench
BENCH_BINARY := $(BENCH_DIR)/Vdrumlin_rqp_tb
BENCH_PERIOD_NS := 1.111
BENCH_SOURCES := model/rqp_model.sv tb/rqp_channel_driver.sv tb/rqp_far_end.sv tb/drumlin_rqp_tb.sv
BENCH_RTL = $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f))

# the RTL instantiates kit cells; the sign-off brings its own models of them
BENCH_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_CELLS := $(BENCH_KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BENCH_KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# one run a line, plusargs separated by spaces
define BENCH_RUNS
+test=workload
+test=idle_read,light_reads
+test=ordering
+test=passing_reads
+test=held_write_wrap
+test=credits
+test=config
+test=backpressure
+test=reset_core
+test=reset_tx
+test=random +seed=1 +rounds=2
+test=reset_ports,reset_beats,reset_sweep,reset_gap
endef
export BENCH_RUNS

.PHONY: bench sim xcheck

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL) rtl/files.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(THREADS) --top-module drumlin_rqp_tb -Mdir $(BENCH_DIR)/obj -o $(BENCH_BINARY) \
	  $(addprefix -v ,$(BENCH_KIT_CELLS)) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Verilator prints its own summary after $finish, so the verdict is the last line before it
bench: $(BENCH_BINARY)
	@failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || \
	     grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BENCH_DIR)/$$name.log; then \
	    failed=1; \
	  fi; \
	done <<< "$$BENCH_RUNS"; \
	exit $$failed

sim: bench

XCHECK_DIR := $(BUILD)/xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -gno-assertions -o $(XCHECK_DIR)/xcheck.vvp -s drumlin_rqp_xcheck $(addprefix -l ,$(BENCH_KIT_CELLS)) \
	  $(BENCH_RTL) tests/xcheck/drumlin_rqp_xcheck.sv > $(XCHECK_DIR)/build.log 2>&1 || (tail -20 $(XCHECK_DIR)/build.log; exit 1)
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/xcheck.log
