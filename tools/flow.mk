LEVEL ?= gse_tile
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
SYNTH_THREADS ?= 8

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_DIR := $(PROJECT_DIR)/tools
LEVEL_DIR := $(PROJECT_DIR)/flow/$(LEVEL)
LEVEL_CONFIG := $(LEVEL_DIR)/config.mk
LEVEL_BUILD := $(PROJECT_DIR)/build/$(LEVEL)
STAMPS := $(LEVEL_BUILD)/stamps
SYNTH_NETLIST := $(LEVEL_BUILD)/synth/$(LEVEL).v
RESULTS := $(LEVEL_BUILD)/orfs/results/asap7/$(LEVEL)/$(FLOW_VARIANT)

GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
OPENROAD := openroad

# DFFHQx4 has no scan twin, and the platform's own list is overwritten from
# the command line, so the whole list is given here. Synthesis also bars the
# scan flops, which the flow swaps in after the floorplan; repair may then
# size them.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*
SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS) SDF*

ORFS_ARGS = DESIGN_CONFIG=$(LEVEL_CONFIG) \
            WORK_HOME=$(LEVEL_BUILD)/orfs \
            FLOW_VARIANT=$(FLOW_VARIANT) \
            OPENROAD_EXE=$(LAYPNR) \
            NUM_CORES=$(NUM_CORES) \
            SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
            DONT_USE_CELLS='$(DONT_USE_CELLS)'
# The flow's steps of one stage are goals of one make call, and must run in
# their order: under a parallel make they would start together (-j1).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# The flow's own evaluation of the level's config.mk, read once per call of
# make: orfs_var gives one variable's value.
FLOW_VAR_NAMES = DESIGN_NAME VERILOG_FILES SDC_FILE VIEWS_SDC_FILE SYNTH_LIB_FILES SYNTH_BLACKBOXES \
                 SYNTH_EFFORT TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL \
                 CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_LIST CTS_MAX_SKEW \
                 FLOORPLAN_HOOKS PLACE_HOOKS CTS_HOOKS GRT_HOOKS ROUTE_HOOKS FINAL_HOOKS VIEWS_HOOKS \
                 VIEW_SS_LIB_FILES VIEW_TT_LIB_FILES VIEW_FF_LIB_FILES
FLOW_VARS := $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) \
               $(addprefix print-,$(FLOW_VAR_NAMES)) 2>/dev/null | tr '\n' '\001')
orfs_var = $(shell printf '%s' '$(FLOW_VARS)' | tr '\001' '\n' | sed -n 's/^$(1): //p')

# The tree builder spends skew on data paths unless -max_skew bounds it.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
           -sink_clustering_size $(call orfs_var,CTS_CLUSTER_SIZE) \
           -sink_clustering_max_diameter $(call orfs_var,CTS_CLUSTER_DIAMETER) \
           -buf_list {$(call orfs_var,CTS_BUF_LIST)} \
           -max_skew $(call orfs_var,CTS_MAX_SKEW)
export CTS_ARGS

# Command-line settings count as inputs of every stage.
FLOW_KEY = $(LEVEL) $(FLOW_VARIANT) $(DONT_USE_CELLS) $(SYNTH_DONT_USE_CELLS) $(foreach V,$(sort $(COMMAND_LINE_VARIABLES)),$(V)=$($(V)))
COMMAND_LINE_VARIABLES = $(foreach V,$(.VARIABLES),$(if $(filter command line,$(origin $(V))),$(V)))

# Each stage hashes the hooks that its config.mk lists for it.
stage_hooks = $(call orfs_var,$(1)_HOOKS)
FLOW_FILES = $(LEVEL_CONFIG) $(TOOLS_DIR)/flow.mk

# A stage runs again only when the content of its inputs changes, not their
# dates. Its stamp holds a hash of its input files, the previous stage's stamp
# and the settings; the stage is skipped while the stamp matches.
# $(1) stage, $(2) input files, $(3) previous stamp, $(4) output that must exist,
# $(5) commands run when the inputs changed, $(6) settings hashed with the files.
define stage
	@mkdir -p $(STAMPS)
	@set -e -o pipefail; \
	for input in $(2) $(3); do \
	  test -f "$$input" || { echo "$(LEVEL) $(1): missing input $$input"; exit 1; }; \
	done; \
	hash=$$( { cat $(2) $(3); echo '$(FLOW_KEY) $(6)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ -f $(STAMPS)/$(1).hash ] && [ "$$(cat $(STAMPS)/$(1).hash)" = "$$hash" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1).hash $(4); \
	  echo "$(LEVEL) $(1): running"; \
	  ( $(5) ) || { echo "$(LEVEL) $(1): failed"; exit 1; }; \
	  test -f $(4) || { echo "$(LEVEL) $(1): $(4) was not written"; exit 1; }; \
	  echo $$hash > $(STAMPS)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan place cts grt route final views clean_level

# SYNTHESIS
# Synthesis hashes the settings it reads rather than the whole config.mk, so
# that a change of outline or hooks does not build the netlist again.
SYNTH_INPUTS = $(call orfs_var,VERILOG_FILES) $(call orfs_var,SDC_FILE) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/flow.mk
SYNTH_SETTINGS = $(call orfs_var,DESIGN_NAME) $(call orfs_var,SYNTH_LIB_FILES) $(call orfs_var,SYNTH_BLACKBOXES) $(call orfs_var,SYNTH_EFFORT)

synth:
	$(call stage,synth,$(SYNTH_INPUTS),,$(SYNTH_NETLIST),\
	  mkdir -p $(LEVEL_BUILD)/synth && \
	  SYNTH_TOP='$(call orfs_var,DESIGN_NAME)' \
	  SYNTH_FILES='$(call orfs_var,VERILOG_FILES)' \
	  SYNTH_LIBS='$(call orfs_var,SYNTH_LIB_FILES)' \
	  SYNTH_SDC='$(call orfs_var,SDC_FILE)' \
	  SYNTH_BLACKBOXES='$(call orfs_var,SYNTH_BLACKBOXES)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' \
	  SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT='$(call orfs_var,SYNTH_EFFORT)' \
	  SYNTH_NETLIST=$(SYNTH_NETLIST).tmp \
	  SYNTH_REPORTS=$(LEVEL_BUILD)/synth \
	  $(GATESYN) $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(LEVEL_BUILD)/synth/synth.log && \
	  mv $(SYNTH_NETLIST).tmp $(SYNTH_NETLIST),$(SYNTH_SETTINGS))

# Per-module cell counts, from a build that keeps every module.
synth_counts: synth
	mkdir -p $(LEVEL_BUILD)/synth/counts
	SYNTH_TOP='$(call orfs_var,DESIGN_NAME)' \
	SYNTH_FILES='$(call orfs_var,VERILOG_FILES)' \
	SYNTH_LIBS='$(call orfs_var,SYNTH_LIB_FILES)' \
	SYNTH_SDC='$(call orfs_var,SDC_FILE)' \
	SYNTH_BLACKBOXES='$(call orfs_var,SYNTH_BLACKBOXES)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT='$(call orfs_var,SYNTH_EFFORT)' \
	SYNTH_KEEP_HIERARCHY=1 \
	SYNTH_NETLIST=$(LEVEL_BUILD)/synth/counts/$(LEVEL)_hier.v \
	SYNTH_REPORTS=$(LEVEL_BUILD)/synth/counts \
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(LEVEL_BUILD)/synth/counts/synth.log 2>&1

# FLOORPLAN
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(call orfs_var,SDC_FILE) $(call stage_hooks,FLOORPLAN) $(FLOW_FILES),,$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# PLACEMENT
place: floorplan
	$(call stage,place,$(call stage_hooks,PLACE) $(TOOLS_DIR)/export_def.tcl $(TOOLS_DIR)/picture.tcl $(FLOW_FILES),$(STAMPS)/floorplan.hash,$(LEVEL_BUILD)/place/$(LEVEL).def,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call export_def,3_place,place) && \
	  $(call picture,place))

# CLOCK TREE
cts: place
	$(call stage,cts,$(call stage_hooks,CTS) $(FLOW_FILES),$(STAMPS)/place.hash,$(RESULTS)/4_cts.odb,\
	  $(ORFS) do-4_1_cts do-4_cts)

# ROUTING
grt: cts
	$(call stage,grt,$(call stage_hooks,GRT) $(FLOW_FILES),$(STAMPS)/cts.hash,$(RESULTS)/5_1_grt.odb,\
	  $(ORFS) do-5_1_grt)

route: grt
	$(call stage,route,$(call stage_hooks,ROUTE) $(FLOW_FILES),$(STAMPS)/grt.hash,$(RESULTS)/5_route.odb,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINISH
# The stream writer stamps the GDS with the time of writing; the dates are fixed so that a
# rebuild of the same layout gives the same file, whose hash the top's sign-off run and the
# hand-off manifest read.
GDS_FIXED_DATES_SCRIPT = $(PROJECT_DIR)/scripts/gds_fixed_dates.py
GDS_FIXED_DATES = python3 $(GDS_FIXED_DATES_SCRIPT)

final: route
	$(call stage,final,$(call stage_hooks,FINAL) $(TOOLS_DIR)/picture.tcl $(GDS_FIXED_DATES_SCRIPT) $(FLOW_FILES),$(STAMPS)/route.hash,$(LEVEL_BUILD)/final/$(LEVEL).gds,\
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(GDS_FIXED_DATES) $(RESULTS)/6_final.gds && \
	  mkdir -p $(LEVEL_BUILD)/final && \
	  cp $(RESULTS)/6_final.def $(LEVEL_BUILD)/final/$(LEVEL).def && \
	  cp $(RESULTS)/6_final.v $(LEVEL_BUILD)/final/$(LEVEL).v && \
	  cp $(RESULTS)/6_final.spef $(LEVEL_BUILD)/final/$(LEVEL).spef && \
	  cp $(RESULTS)/6_final.gds $(LEVEL_BUILD)/final/$(LEVEL).gds && \
	  $(call picture,final))

# VIEWS
# One session a corner: with several corners loaded, every view gets the slow
# clock-to-output.
VIEW_CORNERS = SS TT FF

views: final
	$(call stage,views,$(call stage_hooks,VIEWS) $(FLOW_FILES),$(STAMPS)/final.hash,$(LEVEL_BUILD)/views/$(LEVEL)_FF.lib,\
	  mkdir -p $(LEVEL_BUILD)/views && \
	  $(foreach corner,$(VIEW_CORNERS), \
	    VIEW_CORNER=$(corner) \
	    VIEW_LIBS='$(call orfs_var,VIEW_$(corner)_LIB_FILES)' \
	    VIEW_SDC='$(call orfs_var,VIEWS_SDC_FILE)' \
	    VIEW_ODB=$(RESULTS)/6_final.odb \
	    VIEW_SPEF=$(RESULTS)/6_final.spef \
	    VIEW_RC='$(call orfs_var,SET_RC_TCL)' \
	    VIEW_DIR=$(LEVEL_BUILD)/views \
	    VIEW_NAME=$(LEVEL) \
	    $(LAYPNR) -exit $(LEVEL_DIR)/views.tcl > $(LEVEL_BUILD)/views/views_$(corner).log 2>&1 && ) true)

# EXPORTS
# laypnr's database is not readable by openroad: DEF is the exchange format,
# and openroad draws the picture from it.
define export_def
mkdir -p $(LEVEL_BUILD)/$(2) && \
EXPORT_ODB=$(RESULTS)/$(1).odb EXPORT_DEF=$(LEVEL_BUILD)/$(2)/$(LEVEL).def \
EXPORT_LEFS='$(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS)' \
$(LAYPNR) -exit $(TOOLS_DIR)/export_def.tcl > $(LEVEL_BUILD)/$(2)/export.log 2>&1
endef

define picture
IMAGE_DEF=$(LEVEL_BUILD)/$(1)/$(LEVEL).def IMAGE_PNG=$(LEVEL_BUILD)/$(1)/$(LEVEL).png \
IMAGE_LEFS='$(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS)' \
QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOOLS_DIR)/picture.tcl > $(LEVEL_BUILD)/$(1)/picture.log 2>&1
endef

clean_level:
	rm -rf $(LEVEL_BUILD)

# TOP LEVEL
# Flat timing and the top's own pictures.
ifeq ($(LEVEL),vallenar_gse)
include $(TOOLS_DIR)/flow_top.mk
endif
