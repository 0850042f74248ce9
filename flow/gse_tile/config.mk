export DESIGN_NAME = gse_tile
export PLATFORM = asap7

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# DESIGN
# The RTL file list is the one that sign-off reads from the design's JSON.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell /usr/bin/python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/gse_tile.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gse_tile/flow.sdc
export VIEWS_SDC_FILE ?= $(PROJECT_DIR)/constraints/gse_tile/func.sdc

# LIBRARIES
# LVT carries the flops and the clock tree. SLVT is left to timing repair for
# late paths, and the specification limits it to 32 % of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SYNTH_LIB_FILES = $(subst PLACEHOLDER,L,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
# High effort took six times as long for no gain in placed slack.
export SYNTH_EFFORT = medium
export VIEW_SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is 2678 sites by 346 rows (144.612 x 93.420 um, 13,510 um2), sized
# for 70 % utilisation by the placed design: 9,454 um2 of cells, taps and
# banks, with 7,235 scan flops and the placement buffers. The die adds two rows
# north and south and 14 sites east and west for the edge pins.
export DIE_AREA = 0 0 146.124 94.5
export CORE_AREA = 0.756 0.54 145.368 93.96
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.78
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
export DONT_BUFFER_PORTS = 0

# CLOCK TREE
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export CTS_SDC_FILE = $(SDC_FILE)
# Hold inside a tile reads 4 to 6 ps worse in flat timing than alone, so 6 ps
# are kept in hand.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# FINISH
# The banks' supply vias get landings that meet the deck where the tile stands without its banks
# (bank_vias.tcl), on the routed tile before its final database and GDS are written.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/bank_vias.tcl
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
export SKIP_REPORT_METRICS = 0

# HOOKS OF EACH STAGE
# A stage is run again when one of its own hooks changes.
export FLOORPLAN_HOOKS = $(addprefix $(LEVEL_DIR)/,floorplan.tcl pins.tcl grid.tcl pdn.tcl scan_swap.tcl) $(PROJECT_DIR)/tools/keep_logic.tcl
export PLACE_HOOKS = $(LEVEL_DIR)/scan_stitch.tcl $(LEVEL_DIR)/place_repair.tcl
export CTS_HOOKS = $(addprefix $(LEVEL_DIR)/,cts_pre.tcl cts_post.tcl scan_order.tcl check_ports.tcl) \
  $(PROJECT_DIR)/tools/hold_repair.tcl
export GRT_HOOKS = $(LEVEL_DIR)/route_pre.tcl $(PROJECT_DIR)/tools/hold_repair.tcl
export ROUTE_HOOKS =
export FINAL_HOOKS = $(LEVEL_DIR)/bank_vias.tcl
export VIEWS_HOOKS = $(LEVEL_DIR)/views.tcl $(VIEWS_SDC_FILE)
