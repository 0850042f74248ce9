# HOLD BUFFERS BY CLASS
# The top's hold buffers, each with the class of the worst hold path through the loads that it
# serves and the stage that inserted it (scripts/hold_buffer_classes.tcl), read from the built
# top at FF in func; scripts/hold_class_table.py prints the table. The router's timing engine reads
# the databases, one session a step, four threads.
HOLD_CLASSES_TOOL ?= laypnr
HOLD_CLASSES_DIR ?= $(CURDIR)/build/holdbuf_work
HOLD_CLASSES_BUILD ?= $(CURDIR)/build
HOLD_CLASSES_BASE = $(HOLD_CLASSES_BUILD)/vallenar_gse/orfs/results/asap7/vallenar_gse/base
HOLD_CLASSES_ENV = HOLD_CLASSES_WORK=$(HOLD_CLASSES_DIR) HOLD_CLASSES_ODB=$(HOLD_CLASSES_BASE)/6_final.odb \
  HOLD_CLASSES_SPEF=$(HOLD_CLASSES_BUILD)/vallenar_gse/final/vallenar_gse.spef \
  HOLD_CLASSES_NETLIST=$(HOLD_CLASSES_BUILD)/vallenar_gse/final/vallenar_gse.v \
  HOLD_CLASSES_TILE_VIEWS=$(HOLD_CLASSES_BUILD)/gse_tile/views HOLD_CLASSES_TILE_FINAL=$(HOLD_CLASSES_BUILD)/gse_tile/final

hold-classes:
	@rm -rf $(HOLD_CLASSES_DIR) && mkdir -p $(HOLD_CLASSES_DIR)
	@set -e; \
	for stage in cts:4_cts route:5_2_route; do \
	  $(HOLD_CLASSES_ENV) HOLD_CLASSES_STEP=names HOLD_CLASSES_STAGE=$${stage%%:*} \
	    HOLD_CLASSES_STAGE_ODB=$(HOLD_CLASSES_BASE)/$${stage##*:}.odb \
	    $(HOLD_CLASSES_TOOL) -threads 4 -exit scripts/hold_buffer_classes.tcl > $(HOLD_CLASSES_DIR)/names_$${stage%%:*}.log 2>&1 \
	    || { tail -3 $(HOLD_CLASSES_DIR)/names_$${stage%%:*}.log; exit 1; }; \
	  grep '^hold_buffer_classes' $(HOLD_CLASSES_DIR)/names_$${stage%%:*}.log; \
	done; \
	$(HOLD_CLASSES_ENV) HOLD_CLASSES_STEP=top HOLD_CLASSES_CORNER=FF HOLD_CLASSES_MODE=func \
	  $(HOLD_CLASSES_TOOL) -threads 4 -exit scripts/hold_buffer_classes.tcl > $(HOLD_CLASSES_DIR)/top_FF_func.log 2>&1 \
	  || { tail -3 $(HOLD_CLASSES_DIR)/top_FF_func.log; exit 1; }; \
	grep '^hold_buffer_classes' $(HOLD_CLASSES_DIR)/top_FF_func.log; \
	python3 scripts/hold_class_table.py $(HOLD_CLASSES_DIR)/buffers.tsv

.PHONY: hold-classes

# EXTRACTION GAP
# Hold at every end read with the flow's final extraction and with the sign-off run's, on the same
# routed top; the gap sets the ECO's hold margin (flow/vallenar_gse/config.mk).
GAP_SIGNOFF_DIR ?= $(HOLD_CLASSES_BUILD)/signoff/vallenar_gse/parasitics
GAP_ENV = PLATFORM_DIR=$(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7) \
  GAP_TILE_VIEWS=$(HOLD_CLASSES_BUILD)/gse_tile/views GAP_ODB=$(HOLD_CLASSES_BASE)/6_final.odb \
  GAP_SDC=$(CURDIR)/constraints/vallenar_gse/flow.sdc

hold-gap:
	@mkdir -p $(HOLD_CLASSES_DIR)
	@set -e; \
	$(GAP_ENV) GAP_SPEF_SS=$(HOLD_CLASSES_BUILD)/vallenar_gse/final/vallenar_gse.spef \
	  GAP_SPEF_FF=$(HOLD_CLASSES_BUILD)/vallenar_gse/final/vallenar_gse.spef GAP_OUT=$(HOLD_CLASSES_DIR)/gap_flow.txt \
	  $(HOLD_CLASSES_TOOL) -threads 4 -exit scripts/extraction_gap.tcl > $(HOLD_CLASSES_DIR)/gap_flow.log 2>&1 \
	  || { tail -3 $(HOLD_CLASSES_DIR)/gap_flow.log; exit 1; }; \
	$(GAP_ENV) GAP_SPEF_SS=$(GAP_SIGNOFF_DIR)/SS.spef GAP_SPEF_FF=$(GAP_SIGNOFF_DIR)/FF.spef \
	  GAP_OUT=$(HOLD_CLASSES_DIR)/gap_signoff.txt \
	  $(HOLD_CLASSES_TOOL) -threads 4 -exit scripts/extraction_gap.tcl > $(HOLD_CLASSES_DIR)/gap_signoff.log 2>&1 \
	  || { tail -3 $(HOLD_CLASSES_DIR)/gap_signoff.log; exit 1; }; \
	python3 scripts/extraction_gap.py $(HOLD_CLASSES_DIR)/gap_flow.txt $(HOLD_CLASSES_DIR)/gap_signoff.txt

.PHONY: hold-gap
