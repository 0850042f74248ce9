include $(dir $(lastword $(MAKEFILE_LIST)))../flow.mk

EQUIV_THREADS ?= 4
EQUIV_RSS_GB ?= 10
EQUIV_WALL_S ?= 1800

# eqcheck refuses a path through a symbolic link, and build/ is one.
EQUIV_BUILD := $(realpath $(PROJECT_DIR)/build)
ifeq ($(EQUIV_BUILD),)
$(error build/ does not exist)
endif
EQUIV_DIR := $(EQUIV_BUILD)/equiv/$(LEVEL)
EQUIV_IN := $(EQUIV_DIR)/in
EQUIV_SCRIPTS := $(TOOLS_DIR)/equiv

# CANDIDATE NETLIST
# The last netlist of the level's flow: the routed one, or the synthesized one
# while the top has not been routed yet.
EQUIV_FINAL := $(EQUIV_BUILD)/$(LEVEL)/final/$(LEVEL).v
EQUIV_SYNTH := $(EQUIV_BUILD)/$(LEVEL)/synth/$(LEVEL).v
ifeq ($(LEVEL),gse_tile)
EQUIV_NETLIST := $(EQUIV_FINAL)
else
EQUIV_NETLIST := $(firstword $(wildcard $(EQUIV_FINAL)) $(EQUIV_SYNTH))
endif

# SETTINGS
# Scan is compared in functional mode. The chains end on scan_out, which the
# RTL ties low, so that port leaves both designs.
EQUIV_CONSTANTS := scan_en: 0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CLOCKS := $(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
                  $(PROJECT_DIR)/designs/$(LEVEL).json)
EQUIV_RTL := $(call orfs_var,VERILOG_FILES)
EQUIV_REF_LIBS := $(call orfs_var,SYNTH_LIB_FILES)
EQUIV_BLACKBOXES := $(call orfs_var,SYNTH_BLACKBOXES)

# The layout mixes every Vt that the flow allows, so the check reads the slow
# corner's full list. A block's own view is left out: the reference gives its
# pins as a box.
EQUIV_LIBS := $(filter-out $(EQUIV_BUILD)/% $(PROJECT_DIR)/build/%,$(shell $(ORFS) print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p'))
ifeq ($(strip $(EQUIV_LIBS)),)
$(error $(LEVEL): no slow corner libraries from the flow)
endif

quoted_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))
comma := ,

.PHONY: equiv equiv_negative

# STAGES
# A second synthesis with the flow's own settings writes the inner stages that
# guide the search. They are hints only, so a build that differs from the
# flow's netlist costs time but cannot give a false pass.
$(EQUIV_IN)/stages/hints.lec: $(SYNTH_INPUTS) $(EQUIV_REF_LIBS)
	rm -rf $(EQUIV_IN)/stages $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth
	SYNTH_TOP='$(call orfs_var,DESIGN_NAME)' \
	SYNTH_FILES='$(EQUIV_RTL)' \
	SYNTH_LIBS='$(EQUIV_REF_LIBS)' \
	SYNTH_SDC='$(call orfs_var,SDC_FILE)' \
	SYNTH_BLACKBOXES='$(EQUIV_BLACKBOXES)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' \
	SYNTH_THREADS=$(EQUIV_THREADS) \
	SYNTH_EFFORT='$(call orfs_var,SYNTH_EFFORT)' \
	SYNTH_NETLIST=$(EQUIV_DIR)/synth/$(LEVEL).v \
	SYNTH_REPORTS=$(EQUIV_DIR)/synth \
	SYNTH_STAGES=$(EQUIV_IN)/stages \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/$(LEVEL).v $(EQUIV_SYNTH); then \
	  echo "$(LEVEL) equiv: stages come from the same netlist as the flow's synthesis"; \
	else \
	  echo "$(LEVEL) equiv: note, the flow's synthesized netlist differs from this build, so the stages guide less"; \
	fi
	test -f $@

# REFERENCE
# The job keeps golden_x free, so an x of the reference that reaches an output
# fails the check instead of passing as a don't-care.
$(EQUIV_IN)/ref.v: $(EQUIV_RTL) $(EQUIV_REF_LIBS)
	mkdir -p $(EQUIV_IN)
	$(GATESYN) ref --top $(call orfs_var,DESIGN_NAME) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_REF_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/ref_findings.txt \
	  -o $@.tmp $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async) ' $(EQUIV_DIR)/ref_findings.txt \
	  | sed 's/^/$(LEVEL) equiv: reference finding: /' || true
	mv $@.tmp.boxes $@.boxes
	mv $@.tmp $@

# CANDIDATE
$(EQUIV_IN)/net.v: $(EQUIV_NETLIST) $(EQUIV_SCRIPTS)/remove_ports.tcl
	mkdir -p $(EQUIV_IN)
	tclsh $(EQUIV_SCRIPTS)/remove_ports.tcl $< $@ $(call orfs_var,DESIGN_NAME) $(EQUIV_REMOVED_PORTS)

# JOB
define write_job
sed -e "s|@TOP@|$(call orfs_var,DESIGN_NAME)|" \
    -e "s|@LIBS@|$(call quoted_list,$(EQUIV_LIBS))|" \
    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
    -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
    $(EQUIV_SCRIPTS)/job.yaml > $(1)
endef

# With two clocks the pulse rule of control_rule would refuse the design, so
# it is off. Glitches and clock crossings are then left to timing and the
# crossing check of sign-off.
$(EQUIV_DIR)/job.yaml: $(EQUIV_SCRIPTS)/job.yaml $(EQUIV_SCRIPTS)/level.mk $(PROJECT_DIR)/designs/$(LEVEL).json
	mkdir -p $(EQUIV_DIR)
	$(call write_job,$@)

# CHECK
# Only exit 0 passes. 1 is a difference, 2 no answer within the budget, 3 to 5
# a refused input or a crash.
define run_check
cd $(1) || exit 1; \
rm -rf report.json eqcheck.log eqcheck.work.*; \
start=$$(date +%s); \
status=0; \
eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
echo "exit $$status after $$(( $$(date +%s) - start )) s" > result.txt; \
grep -E 'Verdict' run.log | tail -3; \
cat result.txt
endef

$(EQUIV_DIR)/pass: $(EQUIV_IN)/ref.v $(EQUIV_IN)/net.v $(EQUIV_IN)/stages/hints.lec $(EQUIV_DIR)/job.yaml
	rm -f $@
	@echo "$(LEVEL) equiv: $(EQUIV_NETLIST) against the RTL"
	$(call run_check,$(EQUIV_DIR))
	@grep -q '^exit 0 ' $(EQUIV_DIR)/result.txt || { echo "$(LEVEL) equiv: FAILED, see $(EQUIV_DIR)/run.log"; exit 1; }
	echo "$(EQUIV_NETLIST)" > $@

equiv: $(EQUIV_DIR)/pass

# NEGATIVE CASE
# One gate of the tile's routed netlist is changed by a case script, and the
# check has to find the difference: exit 1, not a refusal or a timeout.
EQUIV_BAD_SOURCE ?= $(EQUIV_NETLIST)
EQUIV_BAD_DIR ?= $(EQUIV_BUILD)/equiv/negative
EQUIV_BAD_CASE := $(PROJECT_DIR)/tests/cases/bad_equiv_gate.sed

equiv_negative: $(EQUIV_IN)/ref.v $(EQUIV_IN)/stages/hints.lec $(EQUIV_BAD_CASE)
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)/in
	cp $(EQUIV_IN)/ref.v $(EQUIV_IN)/ref.v.boxes $(EQUIV_BAD_DIR)/in/
	cp -r $(EQUIV_IN)/stages $(EQUIV_BAD_DIR)/in/stages
	sed -f $(EQUIV_BAD_CASE) $(EQUIV_BAD_SOURCE) > $(EQUIV_BAD_DIR)/bad.v
	@changed=$$(diff $(EQUIV_BAD_SOURCE) $(EQUIV_BAD_DIR)/bad.v | grep -c '^>'); \
	test "$$changed" = 1 || { echo "equiv negative: the case changed $$changed lines, not one"; exit 1; }
	diff $(EQUIV_BAD_SOURCE) $(EQUIV_BAD_DIR)/bad.v || true
	tclsh $(EQUIV_SCRIPTS)/remove_ports.tcl $(EQUIV_BAD_DIR)/bad.v $(EQUIV_BAD_DIR)/in/net.v $(call orfs_var,DESIGN_NAME) $(EQUIV_REMOVED_PORTS)
	$(call write_job,$(EQUIV_BAD_DIR)/job.yaml)
	$(call run_check,$(EQUIV_BAD_DIR))
	@grep -q '^exit 1 ' $(EQUIV_BAD_DIR)/result.txt || { echo "equiv negative: FAILED, the changed gate was not found as a difference"; exit 1; }
	@echo "equiv negative: the changed gate is found, as it must be"
