# NETLIST CHECKS
# The latest netlist of the flow, by stage number, and the test
# descriptions of make stil and make svf, unless NETLIST, SCAN_CHAINS, STIL
# and SVF name other files.
GL_DIR := build/gl
NETLIST ?= $(shell ls -v build/flow/[0-9]*_*.v 2> /dev/null | tail -1)
SCAN_CHAINS ?= build/flow/scan_chains.tsv
STIL ?= build/handoff/talc_fcap.stil
SVF ?= build/handoff/talc_fcap_mbist.svf

GL_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GL_CELLS := $(addprefix $(GL_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
GL_MACROS := models/fakeram_256x128.sv models/fakeram7_64x256.sv

.PHONY: scan-shift xreset mbist-gate

# $(call gl_netlist,OUT): a copy of the netlist for simulation. The kit has
# models of its RVT cells only, and the LVT and SLVT cells have the same
# functions and pins, so the copy names them as RVT. Tap, fill and decap
# cells hold no logic, and DECAPx2b and TAPCELL_WITH_FILLER have no model in
# the kit, so the copy leaves all of them out.
PHYSICAL_CELL := ^ +(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ +\(\);$$

define gl_netlist
	@test -f "$(NETLIST)" || { echo "FAIL no netlist at '$(NETLIST)': run make place, or give NETLIST=FILE"; exit 1; }
	sed -E -e '/$(PHYSICAL_CELL)/d' -e 's/^( +[A-Za-z0-9_]+)_ASAP7_75t_S?L /\1_ASAP7_75t_R /' $(NETLIST) > $(1)
	@echo "$(NETLIST): $$(grep -cE '$(PHYSICAL_CELL)' $(NETLIST)) tap, fill and decap cells left out"
endef

# $(call gl_run,TOP,LOG,SOURCES AND PLUSARGS): one simulation, its exit
# status kept beside the log.
define gl_run
	@echo "simulate $(1) into $(2)"
	@tools/simulate.sh $(1) $(2) $(3); echo $$? > $(2).status
endef

# $(call gl_total,LOGS): the results of each run and their sum. A run without
# its closing line, or one that the simulator ended with an error, counts as
# one more failure.
define gl_total
	@passed=0; failed=0; \
	for log in $(1); do \
	  echo "$$log:"; \
	  grep -E '^(PASS|FAIL|note|chain lengths)' $$log; \
	  status=$$(cat $$log.status 2> /dev/null || echo none); \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  if [ -z "$$line" ]; then \
	    tail -20 $$log; \
	    echo "FAIL $$log: no result, simulator status $$status"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  set -- $$line; \
	  passed=$$((passed + $$1)); \
	  failed=$$((failed + $$3)); \
	  if [ "$$status" != 0 ]; then \
	    echo "FAIL $$log: simulator status $$status"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
endef

# SCAN SHIFT
# The chain flush of the STIL description, played on the netlist. The STIL's
# chains must list the same flops in the same order as the chain list.
scan-shift:
	@rm -rf $(GL_DIR)/scan_shift && mkdir -p $(GL_DIR)/scan_shift
	@test -f "$(STIL)" || { echo "FAIL no STIL description at '$(STIL)': run make stil"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "FAIL no chain list at '$(SCAN_CHAINS)'"; exit 1; }
	python3 checks/scan_shift/stil_vectors.py $(STIL) --chain-list $(SCAN_CHAINS) \
	  --vectors $(GL_DIR)/scan_shift/vectors.txt --cells $(GL_DIR)/scan_shift/scan_cells.sv
	$(call gl_netlist,$(GL_DIR)/scan_shift/talc_fcap.v)
	$(call gl_run,scan_shift_tb,$(GL_DIR)/scan_shift/shift.log,checks/scan_shift/scan_shift_tb.sv $(GL_DIR)/scan_shift/scan_cells.sv \
	  $(GL_DIR)/scan_shift/talc_fcap.v $(GL_MACROS) $(GL_CELLS) +vectors=$(GL_DIR)/scan_shift/vectors.txt)
	$(call gl_total,$(GL_DIR)/scan_shift/shift.log)

# FOUR-STATE RESET
# The RTL first, then the netlist, both from unknown flops and macros.
xreset:
	@rm -rf $(GL_DIR)/xreset && mkdir -p $(GL_DIR)/xreset
	$(call gl_run,xreset_tb,$(GL_DIR)/xreset/rtl.log,checks/xreset/xreset_tb.sv $(RTL) $(GL_MACROS) $(GL_CELLS))
	$(call gl_netlist,$(GL_DIR)/xreset/talc_fcap.v)
	$(call gl_run,xreset_tb,$(GL_DIR)/xreset/netlist.log,checks/xreset/xreset_tb.sv \
	  $(GL_DIR)/xreset/talc_fcap.v $(GL_MACROS) $(GL_CELLS))
	$(call gl_total,$(GL_DIR)/xreset/rtl.log $(GL_DIR)/xreset/netlist.log)

# MEMORY BIST
# The SVF, played on the netlist. A clean run expects every macro to pass.
# Then each macro of the SVF's fail map in turn gets a stuck bit, and its
# run expects that macro's fail bit alone, where the map places it.
MBIST_DIR := $(GL_DIR)/mbist_gate
MBIST_SOURCES = checks/mbist_gate/mbist_tb.sv $(GL_MACROS) $(GL_CELLS) +cycles=$(MBIST_DIR)/cycles.txt
MBIST_STUCK = checks/mbist_gate/fakeram_256x128_stuck.sv checks/mbist_gate/fakeram7_64x256_stuck.sv

mbist-gate:
	@rm -rf $(MBIST_DIR) && mkdir -p $(MBIST_DIR)
	@test -f "$(SVF)" || { echo "FAIL no BIST description at '$(SVF)': run make svf"; exit 1; }
	python3 checks/mbist_gate/svf_cycles.py $(SVF) --cycles $(MBIST_DIR)/cycles.txt
	$(call gl_netlist,$(MBIST_DIR)/talc_fcap.v)
	$(call gl_run,mbist_tb,$(MBIST_DIR)/clean.log,$(MBIST_DIR)/talc_fcap.v $(MBIST_SOURCES))
	@for macro in $$(awk '$$1 == "m" { print $$3 }' $(MBIST_DIR)/cycles.txt); do \
	  log=$(MBIST_DIR)/stuck_$$macro.log; \
	  echo "simulate mbist_tb with $$macro stuck into $$log"; \
	  python3 checks/mbist_gate/inject_stuck.py $(MBIST_DIR)/talc_fcap.v $$macro $(MBIST_DIR)/stuck.v > $$log 2>&1 && \
	  tools/simulate.sh mbist_tb $$log $(MBIST_DIR)/stuck.v $(MBIST_SOURCES) $(MBIST_STUCK) +stuck=$$macro; \
	  echo $$? > $$log.status; \
	done
	$(call gl_total,$(MBIST_DIR)/clean.log $(MBIST_DIR)/stuck_*.log)

# TEST DESCRIPTIONS
# The STIL and SVF for the test team, written from the routed database. The
# trace walks each chain through the netlist from scan_in to scan_out and
# reads the ports and the macros' places.
TEST_DIR := build/handoff
TEST_TRACE := $(TEST_DIR)/talc_fcap_scan_trace.tsv $(TEST_DIR)/talc_fcap_ports.tsv $(TEST_DIR)/talc_fcap_macro_places.tsv

.PHONY: stil svf

stil: $(TEST_DIR)/talc_fcap.stil

svf: $(TEST_DIR)/talc_fcap_mbist.svf

$(TEST_TRACE) &: build/flow/9_eco.odb flow/test_trace.tcl flow/settings.tcl
	@mkdir -p $(TEST_DIR)
	$(call layout_check,flow/test_trace.tcl,$(TEST_DIR)/test_trace.log) > /dev/null 2>&1 || \
	  { grep -E '^chain [0-9]+:|Error' $(TEST_DIR)/test_trace.log; exit 1; }
	@grep -E '^chain [0-9]+:' $(TEST_DIR)/test_trace.log

$(TEST_DIR)/talc_fcap.stil: $(TEST_TRACE) flow/stil.py rtl/talc_pkg.sv rtl/jtag_tap.sv
	python3 flow/stil.py --trace $(TEST_DIR)/talc_fcap_scan_trace.tsv --ports $(TEST_DIR)/talc_fcap_ports.tsv \
	  --package rtl/talc_pkg.sv --tap rtl/jtag_tap.sv --layout build/flow/9_eco.odb --out $@

$(TEST_DIR)/talc_fcap_mbist.svf $(TEST_DIR)/talc_fcap_mbist_map.tsv &: $(TEST_TRACE) flow/mbist_svf.py \
  rtl/talc_pkg.sv rtl/talc_fcap.sv rtl/mbist_ctrl.sv rtl/jtag_tap.sv
	python3 flow/mbist_svf.py --places $(TEST_DIR)/talc_fcap_macro_places.tsv --package rtl/talc_pkg.sv \
	  --top rtl/talc_fcap.sv --controller rtl/mbist_ctrl.sv --tap rtl/jtag_tap.sv --layout build/flow/9_eco.odb \
	  --svf $(TEST_DIR)/talc_fcap_mbist.svf --map $(TEST_DIR)/talc_fcap_mbist_map.tsv
