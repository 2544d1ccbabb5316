# Release 1.1 bench and four-state check on the patched copy, and the new run against the 1.0 RTL

ECO1_BENCH := $(ECO1)/bench
ECO1_BENCH_BASE := $(ECO1)/bench_base
ECO1_XCHECK := $(ECO1)/xcheck
ECO1_BENCH_FILES := $(addprefix $(ECO1_SRC)/,$(BENCH_SOURCES))
ECO1_WRAP_RUN := +test=held_write_wrap

.PHONY: bench-eco1 bench-eco1-base xcheck-eco1

# a copy made without the bench patch lacks the new run
define eco1_bench_build
	@grep -q -- '$(ECO1_WRAP_RUN)' $(ECO1_SRC)/design.json || \
	  { echo "$(ECO1_SRC) lacks the $(ECO1_WRAP_RUN) run: eco/1.1/bench.patch is not applied"; exit 1; }
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(THREADS) --top-module drumlin_rqp_tb -Mdir $(1)/obj -o $(1)/Vdrumlin_rqp_tb \
	  $(addprefix -v ,$(BENCH_KIT_CELLS)) $(2) $(ECO1_BENCH_FILES) > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
endef

# runs one plusargs line a run from RUNS with the verdict rule of the 1.0 bench; sets failed
define eco1_bench_runs
	failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1)/Vdrumlin_rqp_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  verdict=$$(grep -v '^- ' $(1)/$$name.log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || \
	     grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1)/$$name.log; then \
	    failed=1; \
	  fi; \
	done <<< "$$RUNS"
endef

$(ECO1_BENCH)/Vdrumlin_rqp_tb: $(ECO1_SRC)/design.json
	$(call eco1_bench_build,$(ECO1_BENCH),$$(cat $(ECO1_SRC)/rtl/files.f))

$(ECO1_BENCH_BASE)/Vdrumlin_rqp_tb: $(ECO1_SRC)/design.json $(BENCH_RTL) rtl/files.f
	$(call eco1_bench_build,$(ECO1_BENCH_BASE),$(BENCH_RTL))

bench-eco1: $(ECO1_BENCH)/Vdrumlin_rqp_tb
	@RUNS=$$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO1_SRC)/design.json) || exit 1; \
	$(call eco1_bench_runs,$(ECO1_BENCH)); \
	exit $$failed

# The 1.0 RTL must fail the new run, and only by leaving a held write unplaced past the bound.
bench-eco1-base: $(ECO1_BENCH_BASE)/Vdrumlin_rqp_tb
	@RUNS='$(ECO1_WRAP_RUN)'; \
	$(call eco1_bench_runs,$(ECO1_BENCH_BASE)); \
	log=$(ECO1_BENCH_BASE)/$$(echo '$(ECO1_WRAP_RUN)' | sed 's/^+//').log; \
	grep -v '^- ' $$log | tail -8; \
	if [ $$failed -eq 0 ]; then \
	  echo "bench-eco1-base: the 1.0 RTL passes $(ECO1_WRAP_RUN), so the run does not catch the fault"; exit 1; \
	fi; \
	if ! grep -m1 ' error: ' $$log | grep -q ' of 2 held writes placed within '; then \
	  echo "bench-eco1-base: the 1.0 RTL fails $(ECO1_WRAP_RUN), but not first by a held write left unplaced"; exit 1; \
	fi; \
	echo "bench-eco1-base: the 1.0 RTL fails $(ECO1_WRAP_RUN) with a held write unplaced, as expected"

xcheck-eco1: $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_XCHECK)
	iverilog -g2012 -gno-assertions -o $(ECO1_XCHECK)/xcheck.vvp -s drumlin_rqp_xcheck $(addprefix -l ,$(BENCH_KIT_CELLS)) \
	  $$(cat $(ECO1_SRC)/rtl/files.f) $(ECO1_SRC)/tests/xcheck/drumlin_rqp_xcheck.sv > $(ECO1_XCHECK)/build.log 2>&1 || \
	  (tail -20 $(ECO1_XCHECK)/build.log; exit 1)
	vvp -n $(ECO1_XCHECK)/xcheck.vvp | tee $(ECO1_XCHECK)/xcheck.log
	grep -q '^XCHECK PASS$$' $(ECO1_XCHECK)/xcheck.log
