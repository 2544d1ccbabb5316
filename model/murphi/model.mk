MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_TIME_LIMIT ?= 300
MODELS := rqp_messages rqp_pipeline rqp_flush rqp_flush_rtl rqp_write_order

# The pipeline model always has an enabled clock rule, so a stuck state shows
# as stuttering. The other models state deadlock freedom as liveness.
rqp_messages_DEADLOCK := off
rqp_pipeline_DEADLOCK := stuttering
rqp_flush_DEADLOCK := off
rqp_flush_rtl_DEADLOCK := off
rqp_write_order_DEADLOCK := off

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states, " $^

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or any error fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { grep -v "^	 thread" $@.run | tail -40; exit 1; }
	grep -q "No error found" $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@

# write-after-read order, with the frontier and in the 1.0 form without it
WRITE_ORDER_FAILURE := write held only while an older read is unplaced

.PHONY: model-write-order
model-write-order: $(MODEL_BUILD)/rqp_write_order.log $(MODEL_BUILD)/rqp_write_order_1_0.log
	@grep -H "states, " $^

$(MODEL_BUILD)/rqp_write_order_1_0.m: $(MODEL_SOURCE)/rqp_write_order.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FRONTIER: true;$$/  FRONTIER: false;/' $< > $@
	grep -q "^  FRONTIER: false;$$" $@

$(MODEL_BUILD)/rqp_write_order_1_0.c: $(MODEL_BUILD)/rqp_write_order_1_0.m
	rumur --threads $(THREADS) --deadlock-detection off --output $@ $<

# The 1.0 form must stop on the held write, and any other result fails. Its
# trace is printed.
$(MODEL_BUILD)/rqp_write_order_1_0.log: $(MODEL_BUILD)/rqp_write_order_1_0.checker
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	grep -v "^	 thread" $@.run; \
	test $$status -eq 1 && grep -q 'invariant "$(WRITE_ORDER_FAILURE)" failed' $@.run
	mv $@.run $@
