# The project's own checks of targets that sign-off does not measure. Included from the root
# Makefile; every path is relative to the checkout.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= python3
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases
FLOW_HOME ?= /opt/orfs/flow

# Newest of the listed files, so that each check reads the latest database of its level.
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))

CHECK_TILE_DEF ?= $(CHECKS_ROOT)/build/gse_tile/place/gse_tile.def
CHECK_TOP_DEF ?= $(CHECKS_ROOT)/build/vallenar_gse/place/vallenar_gse.def
CHECK_TILE_LEF ?= $(CHECKS_ROOT)/build/gse_tile/views/gse_tile.lef
CHECK_TILE_CELLS ?= $(call newest,$(addprefix $(CHECKS_ROOT)/build/gse_tile/,final/gse_tile.def place/gse_tile.def synth/gse_tile.v))
CHECK_TOP_CELLS ?= $(call newest,$(addprefix $(CHECKS_ROOT)/build/vallenar_gse/,final/vallenar_gse.def place/vallenar_gse.def synth/vallenar_gse.v))

.PHONY: checks check-floorplan check-floorplan-tile check-floorplan-top check-vt check-reset check-reset-bad \
  check-scan check-scan-tile check-scan-top check-skew check-skew-tile check-negative check-bank-clip check-freeze \
  check-lanes1 check-lanes1-bad

checks: check-floorplan check-vt check-reset check-freeze check-lanes1 check-scan check-skew check-bank-clip

check-floorplan: check-floorplan-tile check-floorplan-top

# FLOORPLAN AND SCAN TARGETS
check-floorplan-tile:
	@mkdir -p $(CHECKS_BUILD)/chains
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --level gse_tile --def $(CHECK_TILE_DEF) \
	  --chains-json $(CHECKS_BUILD)/chains/gse_tile.json

check-floorplan-top:
	@mkdir -p $(CHECKS_BUILD)/chains
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --level vallenar_gse --def $(CHECK_TOP_DEF) \
	  --lef $(CHECK_TILE_LEF) --chains-json $(CHECKS_BUILD)/chains/vallenar_gse.json

# THRESHOLD VOLTAGE SHARE
check-vt:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py \
	  $(if $(CHECK_TILE_CELLS),--tile $(CHECK_TILE_CELLS),--tile $(CHECKS_ROOT)/build/gse_tile/synth/gse_tile.v) \
	  $(if $(CHECK_TOP_CELLS),--top $(CHECK_TOP_CELLS),--top $(CHECKS_ROOT)/build/vallenar_gse/synth/vallenar_gse.v)

# FOUR-STATE RESET SIMULATION
# The simulator is reached through a wrapper in tools/, so that a change of simulator touches
# only that file.
FOURSTATE_SIM ?= $(CHECKS_ROOT)/tools/sim_fourstate.sh
RESET_SEED ?= 1
RESET_BUILD := $(CHECKS_BUILD)/reset_xcheck
RESET_MODELS := $(CHECKS_ROOT)/tb/ICGx1_ASAP7_75t_L.sv $(CHECKS_ROOT)/tb/fakeram_256x64.sv \
  $(CHECKS_ROOT)/scripts/reset_xcheck/reset_xcheck_tb.sv

# $(1) folder of the RTL, $(2) run folder
define reset_run
	@mkdir -p $(2)
	$(CHECKS_PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open(sys.argv[2]))["files"]))' \
	  $(1) $(CHECKS_ROOT)/designs/vallenar_gse.json > $(2)/files.f
	for model in $(RESET_MODELS); do echo $$model >> $(2)/files.f; done
	$(FOURSTATE_SIM) $(2)/files.f reset_xcheck_tb $(RESET_SEED) $(2)/run.log; status=$$?; \
	  grep '^reset_xcheck' $(2)/run.log; \
	  grep -q '^reset_xcheck: PASS' $(2)/run.log && [ $$status -eq 0 ] || { tail -5 $(2)/run.log; exit 1; }
endef

check-reset:
	$(call reset_run,$(CHECKS_ROOT)/rtl,$(RESET_BUILD)/rtl)

# A copy of the RTL with the reset of the east output buffer's spare entry removed.
$(RESET_BUILD)/bad/rtl/gse_east_merge.sv: $(CHECKS_CASES)/bad_reset_gse_east_merge.sed $(wildcard $(CHECKS_ROOT)/rtl/*.sv)
	rm -rf $(RESET_BUILD)/bad/rtl && mkdir -p $(RESET_BUILD)/bad/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(RESET_BUILD)/bad/rtl/
	sed -i -f $< $@
	! cmp -s $(CHECKS_ROOT)/rtl/gse_east_merge.sv $@

check-reset-bad: $(RESET_BUILD)/bad/rtl/gse_east_merge.sv
	$(call reset_run,$(RESET_BUILD)/bad/rtl,$(RESET_BUILD)/bad)

# FROZEN PIPELINE
# The bench with tb/gse_freeze_check.sv bound into the pipeline's modules: no pipeline clock gate
# may pulse, and no stall-enabled register may change, at an edge where the stall is registered.
# The sign-off bench may not reach inside the design, so this runs in the simulator alone.
FREEZE_BUILD := $(CHECKS_BUILD)/freeze
FREEZE_RUNS := phases:1 loads:5
FREEZE_BENCH := $(CHECKS_ROOT)/model/gse_model_pkg.sv $(CHECKS_ROOT)/tb/gse_tb.sv $(CHECKS_ROOT)/tb/gse_freeze_check.sv \
  $(CHECKS_ROOT)/tb/ICGx1_ASAP7_75t_L.sv $(CHECKS_ROOT)/tb/fakeram_256x64.sv

# $(1) folder of the RTL, $(2) run folder
define freeze_run
	@mkdir -p $(2)
	@set -e; for run in $(FREEZE_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(CHECKS_PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open(sys.argv[2]))["files"]))' \
	    $(1) $(CHECKS_ROOT)/designs/vallenar_gse.json > $(2)/$$test.f; \
	  for file in $(FREEZE_BENCH); do echo $$file >> $(2)/$$test.f; done; \
	  echo "+incdir+$(CHECKS_CASES) +test=$$test +seed=$$seed" >> $(2)/$$test.f; \
	  status=0; $(FOURSTATE_SIM) $(2)/$$test.f gse_tb $$seed $(2)/$$test.log || status=$$?; \
	  errors=$$(grep -c 'frozen edge' $(2)/$$test.log || true); \
	  if [ $$status -eq 0 ] && [ $$errors -eq 0 ] && grep -q 'BENCH PASS' $(2)/$$test.log; then \
	    echo "freeze: $$test seed $$seed passes"; \
	  else \
	    echo "freeze: FAIL $$test seed $$seed, exit $$status, $$errors frozen-edge errors"; grep -m3 'frozen edge' $(2)/$$test.log; exit 1; \
	  fi; \
	done
endef

check-freeze:
	$(call freeze_run,$(CHECKS_ROOT)/rtl,$(FREEZE_BUILD)/rtl)

# Copies of the RTL with the stall left out of one atom-path gate and of one load gate.
$(FREEZE_BUILD)/bad_%/rtl/gse_tile_control.sv: $(CHECKS_CASES)/bad_freeze_%_gse_tile_control.sed $(wildcard $(CHECKS_ROOT)/rtl/*.sv)
	rm -rf $(FREEZE_BUILD)/bad_$*/rtl && mkdir -p $(FREEZE_BUILD)/bad_$*/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(FREEZE_BUILD)/bad_$*/rtl/
	sed -i -f $< $@
	! cmp -s $(CHECKS_ROOT)/rtl/gse_tile_control.sv $@

check-freeze-bad-%: $(FREEZE_BUILD)/bad_%/rtl/gse_tile_control.sv
	$(call freeze_run,$(FREEZE_BUILD)/bad_$*/rtl,$(FREEZE_BUILD)/bad_$*)

# ONE-LANE BUILD
# The bench's reset pulse run and two short traffic runs on a copy of the RTL with LANES = 1.
# LANES1_RTL may name another RTL folder to copy.
BENCH_SIM ?= $(CHECKS_ROOT)/tools/sim_bench.sh
LANES1_RTL ?= $(CHECKS_ROOT)/rtl
LANES1_BUILD ?= $(CHECKS_BUILD)/lanes1
LANES1_RUNS := reset_pulse:10 gaps:4 backpressure:1
LANES1_BENCH := $(CHECKS_ROOT)/model/gse_model_pkg.sv $(CHECKS_ROOT)/tb/gse_tb.sv \
  $(CHECKS_ROOT)/tb/ICGx1_ASAP7_75t_L.sv $(CHECKS_ROOT)/tb/fakeram_256x64.sv

check-lanes1:
	rm -rf $(LANES1_BUILD) && mkdir -p $(LANES1_BUILD)/rtl
	cp $(LANES1_RTL)/*.sv $(LANES1_BUILD)/rtl/
	sed -i -E 's/^( *localparam int LANES =) [0-9]+;/\1 1;/' $(LANES1_BUILD)/rtl/gse_pkg.sv
	grep -Eq '^ *localparam int LANES = 1;' $(LANES1_BUILD)/rtl/gse_pkg.sv
	$(CHECKS_PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open(sys.argv[2]))["files"]))' \
	  $(LANES1_BUILD)/rtl $(CHECKS_ROOT)/designs/vallenar_gse.json > $(LANES1_BUILD)/files.f
	for file in $(LANES1_BENCH); do echo $$file >> $(LANES1_BUILD)/files.f; done
	echo "+incdir+$(CHECKS_CASES)" >> $(LANES1_BUILD)/files.f
	@failed=0; for run in $(LANES1_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(LANES1_BUILD)/$$test.log; \
	  status=0; $(BENCH_SIM) $(LANES1_BUILD)/files.f gse_tb $$seed $$log +test=$$test +seed=$$seed || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "lanes1: $$test seed $$seed passes"; \
	  else \
	    echo "lanes1: FAIL $$test seed $$seed, exit $$status"; grep -m1 'BENCH FAIL' $$log || tail -3 $$log; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Bad input: the reset synchroniser without its three-cycle hold.
LANES1_BAD := $(CHECKS_BUILD)/lanes1_bad
check-lanes1-bad:
	rm -rf $(LANES1_BAD) && mkdir -p $(LANES1_BAD)/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(LANES1_BAD)/rtl/
	sed -i -f $(CHECKS_CASES)/bad_reset_pulse_gse_reset_sync.sed $(LANES1_BAD)/rtl/gse_reset_sync.sv
	! cmp -s $(CHECKS_ROOT)/rtl/gse_reset_sync.sv $(LANES1_BAD)/rtl/gse_reset_sync.sv
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tests/checks.mk check-lanes1 LANES1_RTL=$(LANES1_BAD)/rtl \
	  LANES1_BUILD=$(LANES1_BAD)/build

# SCAN FLUSH SIMULATION
# The latest layout of each level with stitched chains, final if it is newer than the placement.
CHECK_SCAN_TILE_DEF ?= $(call newest,$(addprefix $(CHECKS_ROOT)/build/gse_tile/,final/gse_tile.def place/gse_tile.def))
CHECK_SCAN_TOP_DEF ?= $(call newest,$(addprefix $(CHECKS_ROOT)/build/vallenar_gse/,final/vallenar_gse.def place/vallenar_gse.def))
SCAN_SIM = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim/run_scan_sim.py

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(SCAN_SIM) --level gse_tile --def $(or $(CHECK_SCAN_TILE_DEF),$(CHECK_TILE_DEF)) --work $(CHECKS_BUILD)/scan/gse_tile

check-scan-top:
	$(SCAN_SIM) --level vallenar_gse --def $(or $(CHECK_SCAN_TOP_DEF),$(CHECK_TOP_DEF)) \
	  --tile-def $(or $(CHECK_SCAN_TILE_DEF),$(CHECK_TILE_DEF)) --tile-lef $(CHECK_TILE_LEF) --work $(CHECKS_BUILD)/scan/vallenar_gse

# SKEW ACROSS THE HIERARCHY
# Over the routed top and its 16 tiles, one corner a session. check-skew-tile reports the tile's
# own tree, before the top is routed.
SKEW_TOOL ?= openroad
SKEW_CORNERS = SS FF

# $(1) level
define skew_run
	@set -e; for corner in $(SKEW_CORNERS); do \
	  mkdir -p $(CHECKS_BUILD)/skew/$(1)_$$corner; \
	  SKEW_LEVEL=$(1) SKEW_CORNER=$$corner SKEW_OUT=$(CHECKS_BUILD)/skew/$(1)_$$corner \
	    $(SKEW_TOOL) -no_init -exit $(CHECKS_ROOT)/scripts/check_skew.tcl > $(CHECKS_BUILD)/skew/$(1)_$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(CHECKS_BUILD)/skew/$(1)_$$corner.log; tail -2 $(CHECKS_BUILD)/skew/$(1)_$$corner.log; exit 1; }; \
	  grep -E '^(check_skew|FIGURE|PASS)' $(CHECKS_BUILD)/skew/$(1)_$$corner.log; \
	done
endef

check-skew:
	$(call skew_run,vallenar_gse)

check-skew-tile:
	$(call skew_run,gse_tile)

# NEGATIVE TESTS
# Each check runs on its bad input and must fail there for the reason that the input holds: the
# exit status of a failed rule (1 for the scripts, 2 for a simulation run through make, where a
# check that cannot run also gives 2) and the line that names the failed rule.
# $(1) test name, $(2) line expected in the output, $(3) expected exit status, $(4) command
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/negative
	@status=0; $(4) > $(CHECKS_BUILD)/negative/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(3) ] && grep -Eq '$(2)' $(CHECKS_BUILD)/negative/$(1).log; then \
	  echo "negative $(1): failed as expected, $$(grep -Em1 '$(2)' $(CHECKS_BUILD)/negative/$(1).log | cut -c1-150)"; \
	else \
	  echo "negative $(1): exit status $$status, expected $(3) with '$(2)'"; tail -5 $(CHECKS_BUILD)/negative/$(1).log; exit 1; \
	fi
endef

FLOORPLAN_TILE_CHECK = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --level gse_tile --def $(CHECK_TILE_DEF)
FLOORPLAN_TOP_CHECK = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py --level vallenar_gse \
  --def $(CHECK_TOP_DEF) --lef $(CHECK_TILE_LEF)

# BANK LANDINGS AS THE TOP SEES THEM
# The tile's own GDS holds no bank cell, so at the top the M4 landings of the banks' supply vias
# stand alone. The flow's deck on a clip of the tile's GDS around each bank must find no M4.W.3
# marker away from the clip's edge (the landings' vertical extent an even multiple of 24 nm).
BANK_CLIP_CHECK = $(CHECKS_PYTHON_KLAYOUT) $(CHECKS_ROOT)/scripts/drc_clip.py \
  --gds $(CHECKS_ROOT)/build/gse_tile/final/gse_tile.gds --def $(CHECKS_ROOT)/build/gse_tile/final/gse_tile.def \
  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
  --forbid M4.W.3
CHECKS_PYTHON_KLAYOUT ?= $(firstword $(PYTHON_EXE) $(wildcard /opt/eda/bin/python) python3)
BANKS := u_bank_control.u_grid_bank.u_bank.u_macro u_bank_control.u_atom_bank.u_bank.u_macro

check-bank-clip:
	$(foreach bank,$(BANKS),$(BANK_CLIP_CHECK) --instance $(bank) --out $(CHECKS_BUILD)/bank_clip/$(bank) &&) true

check-negative:
	$(call expect_failure,bad_pin_side,^FAIL pin_sides,1,$(FLOORPLAN_TILE_CHECK) --edits $(CHECKS_CASES)/bad_pin_side.defedit)
	$(call expect_failure,bad_bank_rotated,^FAIL bank_grid,1,$(FLOORPLAN_TILE_CHECK) --edits $(CHECKS_CASES)/bad_bank_rotated.defedit)
	$(call expect_failure,bad_over_utilisation,^FAIL utilisation,1,$(FLOORPLAN_TILE_CHECK) --edits $(CHECKS_CASES)/bad_over_utilisation.defedit)
	$(call expect_failure,bad_broken_chain,^FAIL chains,1,$(FLOORPLAN_TILE_CHECK) --edits $(CHECKS_CASES)/bad_broken_chain.defedit)
	$(call expect_failure,bad_wide_channel,^FAIL channels,1,$(FLOORPLAN_TOP_CHECK) --edits $(CHECKS_CASES)/bad_wide_channel.defedit)
	$(call expect_failure,bad_reset,reset_xcheck: FAIL,2,$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tests/checks.mk check-reset-bad)
	$(call expect_failure,bad_scan_enable_open,^FAIL scan_flush gse_tile,1,$(SCAN_SIM) --level gse_tile \
	  --def $(or $(CHECK_SCAN_TILE_DEF),$(CHECK_TILE_DEF)) --edits $(CHECKS_CASES)/bad_scan_enable_open.defedit \
	  --work $(CHECKS_BUILD)/negative/bad_scan_enable_open)
	$(call expect_failure,bad_skew,^FAIL check_skew: core_clk skew,1,SKEW_LEVEL=gse_tile SKEW_CORNER=SS \
	  SKEW_OUT=$(CHECKS_BUILD)/negative/bad_skew SKEW_EXTRA_TCL=$(CHECKS_CASES)/bad_skew.tcl \
	  $(SKEW_TOOL) -no_init -exit $(CHECKS_ROOT)/scripts/check_skew.tcl)
	$(call expect_failure,bad_bank_landing,^FAIL drc_clip,1,$(BANK_CLIP_CHECK) --instance $(firstword $(BANKS)) \
	  --out $(CHECKS_BUILD)/negative/bad_bank_landing --edits $(CHECKS_CASES)/bad_bank_landing.clipedit)
	$(call expect_failure,bad_freeze_atom_gate,^freeze: FAIL,2,$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tests/checks.mk check-freeze-bad-atom_gate)
	$(call expect_failure,bad_freeze_load_gate,^freeze: FAIL,2,$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tests/checks.mk check-freeze-bad-load_gate)
	$(call expect_failure,bad_reset_pulse,^lanes1: FAIL reset_pulse,2,$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tests/checks.mk check-lanes1-bad)
	$(call expect_failure,bad_flat_timing,^flat_timing: FAIL SS,2,$(MAKE) --no-print-directory -C $(CHECKS_ROOT) vallenar_gse-flat_timing_negative)
	$(call expect_failure,bad_vt_share,^FAIL vt_share,1,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py --tile $(CHECKS_CASES)/bad_vt_share.v)
