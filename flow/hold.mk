# HOLD CELLS BY CAUSE
# Traces each hold delay cell of a routed layout to the ends that it serves,
# timed at the fast corner with the parasitics of a sign-off run on that
# layout (make hold_classes HOLD_SIGNOFF=build/so_NAME).
HOLD_SIGNOFF ?= $(BUILD)/signoff/talc_fcap
HOLD_MODE ?= func
HOLD_DIR := $(BUILD)/hold
# The clock tree stage's DEF, whose delay cells the split by stage counts
HOLD_CTS_DEF ?= $(FLOW_DIR)/7_cts.def

.PHONY: hold_classes hold_paths

hold_classes: $(VIEWS)
	@mkdir -p $(HOLD_DIR)
	HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_MODE=$(HOLD_MODE) HOLD_TABLE=$(HOLD_DIR)/$(HOLD_MODE)_ends.tsv \
	  HOLD_CELLS=$(HOLD_DIR)/$(HOLD_MODE)_cells.tsv \
	  $(call layout_check,flow/hold_classes.tcl,$(HOLD_DIR)/$(HOLD_MODE).log) > /dev/null 2>&1 \
	  || { tail -20 $(HOLD_DIR)/$(HOLD_MODE).log; exit 1; }
	sed -n '/^class /,$$p' $(HOLD_DIR)/$(HOLD_MODE).log
	grep -oE '^ *- [^ ]+ HB[0-9]' $(HOLD_CTS_DEF) | awk '{print $$2}' > $(HOLD_DIR)/cts_cells.txt
	awk -F '\t' -f flow/hold_stages.awk $(HOLD_DIR)/cts_cells.txt $(HOLD_DIR)/$(HOLD_MODE)_cells.tsv \
	  | tee $(HOLD_DIR)/$(HOLD_MODE)_stages.txt

# The early paths to a list of ends (HOLD_PATHS_ENDS, one pin a line) in one
# layout: with a SPEF, or with the flow's own estimate (placement or
# global_routing), at the fast corner alone or at both (HOLD_PATHS_CORNERS).
HOLD_PATHS_LAYOUT ?= $(FLOW_DIR)/7_cts.odb
HOLD_PATHS_PARASITICS ?= global_routing
HOLD_PATHS_CORNERS ?= slow fast
HOLD_PATHS_NAME ?= paths

hold_paths:
	@mkdir -p $(HOLD_DIR)
	HOLD_PATHS_LAYOUT=$(HOLD_PATHS_LAYOUT) HOLD_PATHS_PARASITICS=$(HOLD_PATHS_PARASITICS) \
	  HOLD_PATHS_CORNERS="$(HOLD_PATHS_CORNERS)" HOLD_PATHS_ENDS=$(HOLD_PATHS_ENDS) \
	  HOLD_PATHS_TABLE=$(HOLD_DIR)/$(HOLD_PATHS_NAME).tsv \
	  $(call layout_check,flow/hold_paths.tcl,$(HOLD_DIR)/$(HOLD_PATHS_NAME).log) > /dev/null 2>&1 \
	  || { tail -20 $(HOLD_DIR)/$(HOLD_PATHS_NAME).log; exit 1; }
