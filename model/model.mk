MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODELS := miss_messages miss_pipeline

# Each hazard clears one rule of the design and names the failure that the
# checker must then report: model, switch, value, expected message.
MODEL_HAZARDS := \
  miss_pipeline,CONFIRM_REREADS_STATE,0,waiters.only.on.entries \
  miss_pipeline,UPDATE_EXPIRED_IN_PLACE,0,held.in.one.way \
  miss_pipeline,FREE_AFTER_WRITE,1,no.miss.is.pending.for.a.key.that.hits \
  miss_pipeline,CANCEL_ON_CHANGE,0,installed.by.a.fill.taken.before \
  miss_pipeline,CANCEL_FROM_HANDSHAKE,0,installed.by.a.fill.taken.before \
  miss_messages,DROP_UNEXPECTED_FILL,0,equal.key.for.an.entry.that.is.not.SENT \
  miss_messages,CHECK_FILL_KEY,0,resolves.a.waiter.of.another.key \
  miss_messages,FIRMWARE_TAKES_REPEATED_TAG,0,tag.that.the.manager.still.holds

.PHONY: model model-hazards

model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MODELS); do \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c model/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "PASS $$name: $$states, $$seconds s"; \
	  else \
	    echo "FAIL $$name (exit $$rc): see $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# A hazard passes when the checker finds the expected failure.
model-hazards:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for hazard in $(MODEL_HAZARDS); do \
	  set -- $$(echo "$$hazard" | tr , " "); \
	  name=$$1; switch=$$2; value=$$3; message=$$4; \
	  variant=$(MODEL_BUILD)/hazard_$${switch}; \
	  sed -E "s/^(  $$switch:) [0-9]+;/\1 $$value;/" model/$$name.m > $$variant.m; \
	  grep -Eq "^  $$switch: $$value;" $$variant.m || { echo "FAIL $$switch: switch not found"; status=1; continue; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$variant.c $$variant.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	  if grep -Eq "$$message" $$variant.log; then \
	    echo "PASS $$switch=$$value finds: $$(grep -Eo "$$message[^\"]*" $$variant.log | head -1)"; \
	  else \
	    echo "FAIL $$switch=$$value: expected failure not found, see $$variant.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
