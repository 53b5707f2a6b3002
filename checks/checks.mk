# NETLIST CHECKS
# The latest netlist of the flow, by stage number, unless NETLIST and
# SCAN_CHAINS name other files.
GL_DIR := build/gl
NETLIST ?= $(shell ls -v build/flow/[0-9]*_*.v 2> /dev/null | tail -1)
SCAN_CHAINS ?= build/flow/scan_chains.tsv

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
PHYSICAL_CELL := ^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ +\(\);$$

define gl_netlist
	@test -f "$(NETLIST)" || { echo "FAIL no netlist at '$(NETLIST)': run make place, or give NETLIST=FILE"; exit 1; }
	sed -E -e '/$(PHYSICAL_CELL)/d' -e 's/^( [A-Za-z0-9_]+)_ASAP7_75t_S?L /\1_ASAP7_75t_R /' $(NETLIST) > $(1)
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
# The chain list gives each chain's flops and lockup latches.
scan-shift:
	@rm -rf $(GL_DIR)/scan_shift && mkdir -p $(GL_DIR)/scan_shift
	$(call gl_netlist,$(GL_DIR)/scan_shift/talc_fcap.v)
	@test -f "$(SCAN_CHAINS)" || { echo "FAIL no chain list at '$(SCAN_CHAINS)'"; exit 1; }
	awk -F'\t' 'NR > 1 { if ($$4 == "flop") flops[$$1]++; else latches[$$1]++; seen[$$1] = 1 } \
	  END { for (chain in seen) print chain, flops[chain] + 0, latches[chain] + 0 }' \
	  $(SCAN_CHAINS) | sort -n > $(GL_DIR)/scan_shift/chains.txt
	$(call gl_run,scan_shift_tb,$(GL_DIR)/scan_shift/shift.log,checks/scan_shift/scan_shift_tb.sv rtl/talc_pkg.sv \
	  $(GL_DIR)/scan_shift/talc_fcap.v $(GL_MACROS) $(GL_CELLS) +chains=$(GL_DIR)/scan_shift/chains.txt)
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
# A clean run expects every macro to pass. Two more runs each give one macro
# a stuck bit, a key-store macro (index 4) and a header-buffer macro (index
# 12), and expect that macro's fail bit alone.
MBIST_DIR := $(GL_DIR)/mbist_gate
MBIST_SOURCES = checks/mbist_gate/mbist_tb.sv rtl/talc_pkg.sv $(GL_MACROS) $(GL_CELLS)

mbist-gate:
	@rm -rf $(MBIST_DIR) && mkdir -p $(MBIST_DIR)
	$(call gl_netlist,$(MBIST_DIR)/talc_fcap.v)
	$(call gl_run,mbist_tb,$(MBIST_DIR)/clean.log,$(MBIST_DIR)/talc_fcap.v $(MBIST_SOURCES))
	sed 's/^ fakeram_256x128 \(\\u_ks_w1_m1\.u_ram \)/ fakeram_256x128_stuck \1/' $(MBIST_DIR)/talc_fcap.v > $(MBIST_DIR)/key_store.v
	@grep -q '^ fakeram_256x128_stuck ' $(MBIST_DIR)/key_store.v || { echo "FAIL no macro u_ks_w1_m1.u_ram in $(NETLIST)"; exit 1; }
	$(call gl_run,mbist_tb,$(MBIST_DIR)/key_store.log,$(MBIST_DIR)/key_store.v $(MBIST_SOURCES) \
	  checks/mbist_gate/fakeram_256x128_stuck.sv +expect_fail=0010)
	sed 's/^ fakeram7_64x256 \(\\u_hb_m2\.u_ram \)/ fakeram7_64x256_stuck \1/' $(MBIST_DIR)/talc_fcap.v > $(MBIST_DIR)/header_buffer.v
	@grep -q '^ fakeram7_64x256_stuck ' $(MBIST_DIR)/header_buffer.v || { echo "FAIL no macro u_hb_m2.u_ram in $(NETLIST)"; exit 1; }
	$(call gl_run,mbist_tb,$(MBIST_DIR)/header_buffer.log,$(MBIST_DIR)/header_buffer.v $(MBIST_SOURCES) \
	  checks/mbist_gate/fakeram7_64x256_stuck.sv +expect_fail=1000)
	$(call gl_total,$(MBIST_DIR)/clean.log $(MBIST_DIR)/key_store.log $(MBIST_DIR)/header_buffer.log)
