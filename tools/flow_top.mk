# Steps and settings that only the top level (vallenar_gse) has. Included by
# tools/flow.mk when LEVEL is vallenar_gse; uses its variables.

.PHONY: flat_timing flat_timing_negative top_picture

# REPAIR SETTINGS
# Set once on the floorplan and kept in the database for the later stages.
export PRE_FLOORPLAN_TCL = $(TOOLS_DIR)/top_floorplan_pre.tcl
FLOW_FILES += $(TOOLS_DIR)/flow_top.mk $(TOOLS_DIR)/top_floorplan_pre.tcl

# FLAT TIMING
# The top's final netlist with the tile's netlist and one SPEF per tile copy,
# one corner per laypnr session. The top's files come from this build folder,
# so that a run in another LEVEL_BUILD is timed on its own layout.
FLAT_CORNERS = SS FF

# $(1) corners, $(2) output folder, $(3) extra constraints for a bad input (or empty). Every corner
# runs, and the step fails after the last one if any failed.
define flat_run
	@mkdir -p $(2)
	@status=0; for corner in $(1); do \
	  echo "$(LEVEL) flat timing: $$corner"; \
	  FLAT_CORNER=$$corner FLAT_TOP_DIR=$(LEVEL_BUILD)/final FLAT_OUT=$(2)/$$corner FLAT_EXTRA_TCL=$(3) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl > $(2)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|flat_timing: (MISS|FAIL))' $(2)/flat_$$corner.log || tail -5 $(2)/flat_$$corner.log; \
	done; exit $$status
endef

flat_timing:
	$(call flat_run,$(FLAT_CORNERS),$(LEVEL_BUILD)/flat,)

# Bad input of make check-negative: the same run at SS with 300 ps of setup and hold uncertainty.
flat_timing_negative:
	$(call flat_run,SS,$(LEVEL_BUILD)/flat_negative,$(PROJECT_DIR)/tests/cases/bad_flat_timing.tcl)

# PICTURES
# The top's M8/M9 mesh covers the whole die, so its pictures come from the
# level's own script, in a GUI session that can hide layers and draw a heat map.
TOP_PICTURE_STAGE ?= place
TOP_PICTURE_MAP ?= Placement Density

top_picture:
	TECH_LEF='$(call orfs_var,TECH_LEF)' SC_LEF='$(call orfs_var,SC_LEF)' \
	ADDITIONAL_LEFS='$(call orfs_var,ADDITIONAL_LEFS)' \
	DEF_FILE=$(LEVEL_BUILD)/$(TOP_PICTURE_STAGE)/$(LEVEL).def \
	IMAGE_FILE=$(LEVEL_BUILD)/$(TOP_PICTURE_STAGE)/$(LEVEL).png \
	HEAT_MAP='$(TOP_PICTURE_MAP)' HIDE_SIGNALS=1 IMAGE_RESOLUTION=0.3 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit $(LEVEL_DIR)/picture.tcl \
	  > $(LEVEL_BUILD)/$(TOP_PICTURE_STAGE)/top_picture.log 2>&1
