# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
PICTURE := openroad

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,SOURCES): netlist, reports, stages for the
# equivalence check, and an excerpt of the log with the run's notes.
define synthesize
	@mkdir -p $(1)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Note|Warning|Error): \[(FLOW|PROOF|SDC|SEQ|SV|OUT)-' $(1)/synth.log | grep -v BASE- > $(1)/synth_excerpt.txt || true
	cat $(1)/synth_excerpt.txt
endef

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage of the flow, which fails on any error.
define layout
	NUM_CORES=$(PNR_THREADS) $(PNR) -exit -no_splash -log $(2) $(1) > /dev/null 2>&1 || { grep -E 'ERROR|Error' $(2) | tail -20; exit 1; }
endef

# Checks and pictures read the layout the same way.
define layout_check
	NUM_CORES=$(PNR_THREADS) $(PNR) -exit -no_splash -log $(2) $(1)
endef

define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(PICTURE) -exit -no_splash flow/picture.tcl > $(2:.png=_picture.log) 2>&1
endef

# EQUIVALENCE
# $(call equivalence,DIR,NETLIST,SOURCES): the RTL as reference, scan_out taken
# off both sides, scan_en held low. The checker refuses linked paths and inputs
# in its working folder, so it runs in the real folder with inputs one below.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net $(1)/hints
	$(SYNTH) ref --top talc_fcap $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(2) > $(1)/net/talc_fcap.v
	cp -r $(SYNTH_DIR)/stages/. $(1)/hints/
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -15 equiv.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Tools that must be installed on the machine; none comes from a registry.
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
