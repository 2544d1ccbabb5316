MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_TIME_LIMIT ?= 300
MODELS := rqp_messages rqp_pipeline rqp_flush rqp_flush_rtl

# The pipeline model always has an enabled clock rule, so a stuck state shows
# as stuttering. The other models state deadlock freedom as liveness.
rqp_messages_DEADLOCK := off
rqp_pipeline_DEADLOCK := stuttering
rqp_flush_DEADLOCK := off
rqp_flush_rtl_DEADLOCK := off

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
