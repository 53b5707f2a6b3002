# HOLD CELLS BY CAUSE
# Traces each hold delay cell of a routed layout to the ends that it serves,
# timed at the fast corner with the parasitics of a sign-off run on that
# layout (make hold_classes HOLD_SIGNOFF=build/so_NAME).
HOLD_SIGNOFF ?= $(BUILD)/signoff/talc_fcap
HOLD_MODE ?= func
HOLD_DIR := $(BUILD)/hold

.PHONY: hold_classes

hold_classes: $(VIEWS)
	@mkdir -p $(HOLD_DIR)
	HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_MODE=$(HOLD_MODE) HOLD_TABLE=$(HOLD_DIR)/$(HOLD_MODE)_ends.tsv \
	  $(call layout_check,flow/hold_classes.tcl,$(HOLD_DIR)/$(HOLD_MODE).log) > /dev/null 2>&1 \
	  || { tail -20 $(HOLD_DIR)/$(HOLD_MODE).log; exit 1; }
	sed -n '/^class /,$$p' $(HOLD_DIR)/$(HOLD_MODE).log
