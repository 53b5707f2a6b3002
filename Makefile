include tools/tools.mk
.DEFAULT_GOAL := place
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif
ifneq ($(wildcard checks/checks.mk),)
include checks/checks.mk
endif

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQUIV_DIR := $(BUILD)/equiv
CHECK_DIR := $(BUILD)/checks

PLATFORM := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib
EQUIV_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/talc_fcap.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC)
PLACED := $(FLOW_DIR)/6_detail_place

.PHONY: synth place cts route eco gds views handoff bumps equiv early checks picture congestion ci signoff own-checks layout-targets reset-paths census FORCE

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# The stamp is rewritten only when the sums differ.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/talc_fcap.v

$(SYNTH_DIR)/inputs: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SYNTH_DIR)/talc_fcap.v: $(SYNTH_DIR)/inputs
	$(call synthesize,$(SYNTH_DIR),$(SDC),$(RTL))

# LAYOUT THROUGH PLACEMENT
# Each stage starts from the checkpoint of the one before.
define stage
$(FLOW_DIR)/$(1).inputs: $(2) flow/$(3).tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$$(call layout,flow/$(3).tcl,$(FLOW_DIR)/$(1).log)
endef

$(eval $(call stage,1_floorplan,$(SYNTH_DIR)/talc_fcap.v,floorplan))
$(eval $(call stage,2_pdn,$(FLOW_DIR)/1_floorplan.odb,pdn))
$(eval $(call stage,3_scan_swap,$(FLOW_DIR)/2_pdn.odb,scan_swap))
$(eval $(call stage,4_place,$(FLOW_DIR)/3_scan_swap.odb,place))
$(eval $(call stage,5_scan_stitch,$(FLOW_DIR)/4_place.odb,scan_stitch))
$(eval $(call stage,6_detail_place,$(FLOW_DIR)/5_scan_stitch.odb,detail_place))
# The stages with timing repair source the repair hook of tools/.
export REPAIR_HOOK := tools/repair.tcl
$(eval $(call stage,7_cts,$(FLOW_DIR)/6_detail_place.odb $(REPAIR_HOOK),cts))
$(eval $(call stage,8_route,$(FLOW_DIR)/7_cts.odb $(REPAIR_HOOK),route))

place: $(PLACED).odb

# LAYOUT AFTER PLACEMENT
ROUTED := $(FLOW_DIR)/8_route

cts: $(FLOW_DIR)/7_cts.odb

route: $(ROUTED).odb

# The ECO stage judges the routed layout with extracted parasitics in every
# mode at both corners and repairs what fails. Its checkpoint is the layout
# from which the GDS and the hand-off views are made, also when it changed
# nothing.
ECO := $(FLOW_DIR)/9_eco
$(eval $(call stage,9_eco,$(ROUTED).odb,eco))

eco: $(ECO).odb

# The final layout: the ECO stage's checkpoint, from which the GDS, the
# hand-off views, the test descriptions and the project's own checks are made.
FINAL := $(ECO)

# The GDS takes the kit's cell layouts into the routed DEF. The fakeram
# macros ship no layout and stay empty cells, as in the kit's own flow.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.def: $(ECO).odb
	cp $(ECO).def $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd design_def=$< -rd design_gds=$@ \
	  -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty="fakeram*" > $(FLOW_DIR)/final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/final_gds.log; exit 1; }
	tail -3 $(FLOW_DIR)/final_gds.log

picture: $(PLACED).png $(FLOW_DIR)/final.png

$(PLACED).png: $(PLACED).odb flow/picture.tcl
	$(call picture,$(PLACED).def,$@)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	$(call picture,$<,$@)

# Placed cells of the routed layout by kind: logic, registers, the
# inverters behind the registers' QN outputs, clock gates, hold cells, port
# buffers, clock tree and taps.
census: $(FLOW_DIR)/census.txt

$(FLOW_DIR)/census.txt: $(FINAL).odb flow/cell_census.tcl
	CENSUS_LAYOUT=$(FINAL).odb $(call layout_check,flow/cell_census.tcl,$(FLOW_DIR)/census.log) > /dev/null
	sed -n '/^cell census/,$$p' $(FLOW_DIR)/census.log > $@
	cat $@

# The global route's congestion table and its overflow stand in the log; a
# report of crowded places is written only where the route overflows.
congestion: $(FLOW_DIR)/congestion.log

$(FLOW_DIR)/congestion.log: $(PLACED).odb flow/congestion.tcl
	$(call layout,flow/congestion.tcl,$@)

# EQUIVALENCE
# The placed and stitched netlist against the RTL, in functional mode.
equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs: $(PLACED).odb $(RTL) tools/equiv.yaml.in tools/drop_ports.py FORCE
	$(stamp)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/run,$(PLACED).v,$(RTL))
	touch $@

# MACRO VIEWS
VIEW_DIR := $(BUILD)/views
VIEWS := $(VIEW_DIR)/fakeram_256x128.lib $(VIEW_DIR)/fakeram7_64x256.lib

views: $(VIEWS)

$(VIEW_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib flow/macro_views.py
	@mkdir -p $(@D)
	python3 flow/macro_views.py $< $@

# HAND-OFF VIEWS
# The routed block's abstract, netlist, parasitics, a timing model for each
# corner (each in a session of its own), a stand-alone SDC for each mode and
# the scan chain order. The GDS comes from make gds. All come from the
# final database that FINAL names (the ECO stage's checkpoint).
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/talc_fcap_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/talc_fcap_slow.lib $(HANDOFF_DIR)/talc_fcap_fast.lib $(HANDOFF_SDCS)

.PHONY: handoff-check handoff-check-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/talc_fcap.gds stil svf

$(HANDOFF_DIR)/talc_fcap.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/inputs: $(FINAL).odb flow/handoff.tcl flow/handoff_sdc.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(HANDOFF_DIR)/talc_fcap_slow.lib: $(HANDOFF_DIR)/inputs
	rm -f $(HANDOFF_DIR)/talc_fcap.sdc
	HANDOFF_LAYOUT=$(FINAL).odb HANDOFF_CORNER=slow $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/slow.log)
	cp $(FLOW_DIR)/scan_chains.tsv $(HANDOFF_DIR)/talc_fcap_scan_chains.tsv

$(HANDOFF_DIR)/talc_fcap_fast.lib: $(HANDOFF_DIR)/talc_fcap_slow.lib
	HANDOFF_LAYOUT=$(FINAL).odb HANDOFF_CORNER=fast $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/fast.log)

$(HANDOFF_DIR)/talc_fcap_%.sdc: $(HANDOFF_DIR)/talc_fcap_slow.lib
	HANDOFF_LAYOUT=$(FINAL).odb HANDOFF_MODE=$* $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$*_sdc.log)

# HAND-OFF CHECK
# Each mode's SDC is read alone with the hand-off netlist and SPEF, in the
# flow tool and in sta, and timed against the project's constraints; each
# timing model is timed in the block's port context against the block.
# Every session is one mode at one corner.
CHECK_HANDOFF_DIR := $(HANDOFF_DIR)/check
CHECK_CORNERS := slow fast
CHECK_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS),project_$(mode)_$(corner) handoff_$(mode)_$(corner) sta_$(mode)_$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),project_$(mode)_both) $(foreach corner,$(CHECK_CORNERS),numbers_func_$(corner) model_func_$(corner))
check_fields = $(subst _, ,$(notdir $(basename $@)))

handoff-check: $(foreach run,$(CHECK_RUNS),$(CHECK_HANDOFF_DIR)/$(run).tsv) flow/handoff_report.tcl
	tclsh flow/handoff_report.tcl $(CHECK_HANDOFF_DIR) "$(HANDOFF_MODES)" "flow sta" $(HANDOFF_SDCS)

export TIMER_HOOK := tools/timer.tcl

$(CHECK_HANDOFF_DIR)/stamp: $(HANDOFF_VIEWS) flow/handoff_check.tcl $(TIMER_HOOK)
	@mkdir -p $(@D)
	touch $@

define check_session
$(CHECK_HANDOFF_DIR)/$(1)_%.tsv: $(2)
	CHECK_STEP=$(1) CHECK_MODE=$$(word 2,$$(check_fields)) CHECK_CORNER=$$(word 3,$$(check_fields)) CHECK_OUT=$$@ \
	  $$(call layout,flow/handoff_check.tcl,$$(@:.tsv=.log))
	test -s $$@
endef

$(eval $(call check_session,project,$(CHECK_HANDOFF_DIR)/stamp))
$(eval $(call check_session,handoff,$(CHECK_HANDOFF_DIR)/stamp))
$(eval $(call check_session,numbers,$(CHECK_HANDOFF_DIR)/handoff_%.tsv))
$(eval $(call check_session,model,$(CHECK_HANDOFF_DIR)/handoff_%.tsv))

$(CHECK_HANDOFF_DIR)/sta_%.tsv: $(CHECK_HANDOFF_DIR)/stamp
	CHECK_STA=1 CHECK_STEP=handoff CHECK_MODE=$(word 2,$(check_fields)) CHECK_CORNER=$(word 3,$(check_fields)) CHECK_OUT=$@ \
	  sta -no_splash -exit flow/handoff_check.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	test -s $@

# The check must fail on views with known faults: a header budget changed,
# a pin that the netlist lacks, a dollar sign and a source line in the
# functional SDC, and the slow model given as the fast one. The flow tool
# alone reads them, in the functional mode.
BAD_HANDOFF_DIR := $(BUILD)/handoff_bad

handoff-check-bad: $(foreach corner,$(CHECK_CORNERS) both,$(CHECK_HANDOFF_DIR)/project_func_$(corner).tsv) tests/cases/handoff_bad_views.tcl
	rm -rf $(BAD_HANDOFF_DIR) && mkdir -p $(BAD_HANDOFF_DIR)/check
	tclsh tests/cases/handoff_bad_views.tcl $(HANDOFF_DIR) $(BAD_HANDOFF_DIR)
	cp $(filter %.tsv,$^) $(BAD_HANDOFF_DIR)/check/
	for step in handoff numbers model; do for corner in $(CHECK_CORNERS); do \
	  HANDOFF_DIR=$(BAD_HANDOFF_DIR) CHECK_STEP=$$step CHECK_MODE=func CHECK_CORNER=$$corner CHECK_OUT=$(BAD_HANDOFF_DIR)/check/$${step}_func_$$corner.tsv \
	  $(call layout,flow/handoff_check.tcl,$(BAD_HANDOFF_DIR)/check/$${step}_func_$$corner.log); \
	done; done
	if tclsh flow/handoff_report.tcl $(BAD_HANDOFF_DIR)/check func flow $(BAD_HANDOFF_DIR)/talc_fcap_func.sdc; then \
	  echo "FAIL the hand-off check passed views with known faults"; exit 1; fi
	@echo "the hand-off check fails on the bad views, as it must"

# The bump feed points of signoff/talc_fcap.toml, printed from the grid.
bumps: $(FLOW_DIR)/2_pdn.odb
	$(call layout_check,flow/bump_sources.tcl,$(FLOW_DIR)/bumps.log)

# SIGN-OFF
# The early run holds the constraints and taps of the placed layout.
early: $(PLACED).odb $(VIEWS)
	signoff run signoff/talc_fcap.toml --early $(PLACED).def

# The mutants repeat every bench run once for each drawn mutant, so this
# step takes about 20 minutes beside the layout. Coverage joins it from RTL
# freeze on.
sources:
	signoff run signoff/talc_fcap.toml --only lock,design,bench,mutants,coverage -j 6

checks: $(PLACED).odb
	$(MAKE) --no-print-directory reset-paths NETLIST=$(PLACED).v
	@mkdir -p $(CHECK_DIR)
	$(call layout_check,checks/layout_targets.tcl,$(CHECK_DIR)/layout_targets.log)

# The whole flow to GDS, every sign-off check, and then the project's own
# checks on the same routed netlist and layout: the scan shift through every
# chain, the four-state reset, March C- through the TAP and the layout
# targets. With nine jobs the three port audits at the slow corner, which
# take hours each at this size, run side by side. In run r13 the routing
# check and the command itself took about 12 GB each at their peaks, and
# each audit about 3.6 GB. SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS ?=
OWN_DIR := $(BUILD)/own
OWN_CHECKS := scan-shift xreset mbist-gate layout-targets reset-paths

signoff: gds views synth handoff
	@status=0; \
	signoff run signoff/talc_fcap.toml -j 9 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Each own check logs into build/own, and the summary gives the last result
# line of each. A check passes only with exit status 0 and a result line
# that counts no failure.
own-checks: $(FINAL).odb stil svf
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "running $$check on $(FINAL)"; \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FINAL).v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv \
	    CHECK_LAYOUT=$(FINAL).odb > $(OWN_DIR)/$$check.log 2>&1; \
	  echo $$? > $(OWN_DIR)/$$check.status; \
	done; \
	echo "own checks on $(FINAL):"; \
	for check in $(OWN_CHECKS); do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OWN_DIR)/$$check.log | tail -1); \
	  if [ "$$(cat $(OWN_DIR)/$$check.status)" = 0 ] && echo "$$line" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
	    echo "PASS  $$check  $$line"; \
	  else \
	    echo "FAIL  $$check  $${line:-no result}, see $(OWN_DIR)/$$check.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# What the asynchronous assertion of each reset reaches without passing a
# flop, on the latest netlist of the flow unless NETLIST names another.
export FANOUT_HOOK := tools/fanout.tcl

reset-paths:
	@mkdir -p $(CHECK_DIR)
	CHECK_NETLIST=$(NETLIST) $(call layout_check,checks/reset_paths.tcl,$(CHECK_DIR)/reset_paths.log)

# The layout targets on the routed layout, where make checks takes the
# placed one.
CHECK_LAYOUT ?= $(FINAL).odb

layout-targets:
	@mkdir -p $(CHECK_DIR)
	CHECK_LAYOUT=$(CHECK_LAYOUT) $(call layout_check,checks/layout_targets.tcl,$(CHECK_DIR)/layout_targets_routed.log)

# CI
# The bench runs beside the layout. Once placement is done, the equivalence
# check, the early sign-off run and the layout check run side by side, with
# the placed database taken as it is. Each step logs to build/ci, and the
# logs are shown in order at the end.
CI_LOG := $(BUILD)/ci
ci_step = $(MAKE) --no-print-directory $(2) $(1) > $(CI_LOG)/$(1).log 2>&1; echo $$? > $(CI_LOG)/$(1).status
ci_placed = -o $(PLACED).odb

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@( $(call ci_step,sources) ) & \
	$(call ci_step,place); \
	if [ "$$(cat $(CI_LOG)/place.status)" = 0 ]; then \
	  ( $(call ci_step,equiv,$(ci_placed)) ) & \
	  ( $(call ci_step,early,$(ci_placed)) ) & \
	  ( $(call ci_step,checks,$(ci_placed)) ) & \
	fi; \
	wait; \
	passed=0; failed=0; \
	for step in sources place equiv early checks; do \
	  echo "== $$step"; \
	  if [ -f $(CI_LOG)/$$step.log ]; then tail -40 $(CI_LOG)/$$step.log; fi; \
	  if [ "$$(cat $(CI_LOG)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(CHECK_DIR)
include flow/hold.mk
