OUT := ../build/model
RUMUR_THREADS ?= 2
SECONDS_LIMIT ?= 300

.PHONY: model messages_restart messages_data merge

model: messages_restart messages_data merge

# The message model runs in two cuts, set by its constants (see the top of messages.m). The data cut drops the
# liveness property, whose proof does not finish in the time limit with two destinations. The grep fails the
# target when a constant was renamed and sed changed nothing.
$(OUT)/messages_restart.m: messages.m
	mkdir -p $(OUT)
	cp $< $@

$(OUT)/messages_data.m: messages.m
	mkdir -p $(OUT)
	sed -e 's/^\(  DEST_COUNT:\).*/\1 2;/' -e 's/^\(  RESET_BUDGET:\).*/\1 0;/' \
	    -e 's/^\(  FAILURE_BUDGET:\).*/\1 1;/' -e '/^liveness/,$$d' $< > $@
	grep -q '^  DEST_COUNT: 2;' $@
	grep -q '^  RESET_BUDGET: 0;' $@
	grep -q '^  FAILURE_BUDGET: 1;' $@

$(OUT)/merge.m: merge.m
	mkdir -p $(OUT)
	cp $< $@

# Each model is generated, compiled and run; a violation, a deadlock or the time limit fails the target.
$(OUT)/%: $(OUT)/%.m
	rumur --threads $(RUMUR_THREADS) --pack-state off $< -o $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

messages_restart messages_data merge: %: $(OUT)/%
	timeout $(SECONDS_LIMIT) $(OUT)/$@ > $(OUT)/$@.out 2>&1 || { tail -40 $(OUT)/$@.out; exit 1; }
	grep -q "No error found" $(OUT)/$@.out
	grep -E "states|No error found" $(OUT)/$@.out | tail -3
