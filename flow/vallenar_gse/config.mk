export DESIGN_NAME = vallenar_gse
export DESIGN_NICKNAME = vallenar_gse
export PLATFORM = asap7

FLOW_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_TOP_DIR)/../..)
TILE_VIEWS ?= $(PROJECT_DIR)/build/gse_tile/views
TILE_FINAL ?= $(PROJECT_DIR)/build/gse_tile/final

# DESIGN
# The RTL file list is the one that sign-off reads from the design's JSON.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell /usr/bin/python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/vallenar_gse.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/vallenar_gse/flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# LVT carries the flops and the clock tree. SLVT is left to timing repair for the paths that LVT
# cannot close, and the specification limits it to 32 % of the cells. The tiles come in as hard
# macros with their own LEF, GDS and one Liberty view per corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_LEF ?= $(TILE_VIEWS)/gse_tile.lef
export TILE_GDS ?= $(TILE_FINAL)/gse_tile.gds
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/gse_tile_SS.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/gse_tile_FF.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# SYNTHESIS
# The tile is a black box here. Its timing comes from its own view from the floorplan on.
export SYNTH_LIB_FILES = $(subst PLACEHOLDER,L,$(WC_NLDM_LIB_FILES_T))
export SYNTH_BLACKBOXES = gse_tile
export SYNTH_EFFORT = medium

# FLOORPLAN
# Tiles of 146.124 x 94.500 um stand in a 4 x 4 array at a pitch of 152.064 x 100.608 um, which
# leaves channels of 5.940 and 6.108 um and puts every tile pin on the top's M4, M5 and M6 tracks.
# The array is 602.316 x 396.324 um. The strips west and east of it hold the top's own cells at
# 62 % of their rows, which end 3.1 um short of the array: 9,924 um2 placed in the west strip
# and 2,213 um2 in the east strip, taps included. With the die 1.6 times as wide as it is high
# that gives a core of 656.208 x 409.320 um, strips of 42.120 and 11.772 um, and margins of about
# 6.5 um north and south of the array.
export DIE_AREA = 0 0 658.368 411.480
export CORE_AREA = 1.080 1.080 657.288 410.400
export TILE_ARRAY_ORIGIN = 43.200 7.488
export TILE_PITCH = 152.064 100.608
export FOOTPRINT_TCL = $(FLOW_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP_DIR)/tiles.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/gse_tile/scan_swap.tcl
export MACRO_PLACE_HALO = 1.08 1.08
# A row halo wider than half the column channel removes the rows between columns, where a cell
# would have no tap. The row channels keep 14 rows for clock, stall and scan enable buffers.
export TILE_ROW_HALO = 3.1
export MACRO_ROWS_HALO_X = $(TILE_ROW_HALO)
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_TOP_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY ?= 0.66
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TOP_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP_DIR)/place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_TOP_DIR)/scan_tree.tcl
export POST_RESIZE_TCL = $(FLOW_TOP_DIR)/place_repair.tcl
# The flow's port buffers come before global placement, would join neither strip region, and were
# pushed tens of microns from their pins. port_buffers.tcl puts them at the pins after repair.
export DONT_BUFFER_PORTS = 1

# SCAN
# The top's own chains are scan_in and scan_out 36 to 43 on core_clk and 44 on ring_clk.
export SCAN_FIRST_CHAIN = 36
export SCAN_CORE_CHAINS = 8

# CLOCK TREE
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
# The two largest buffers drive the long trunks across the die: with them the core_clk tree's
# latency fell from about 1,060 to 750 ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export SKIP_CTS_REPAIR_TIMING = 1
# Clock delay of the row stall copies behind the mean of the top's registers (cts_post.tcl)
export STALL_CLOCK_LATE = 35
# Delay aimed at from a tile's core_clk pin to the middle of its registers. In the tile's extracted
# layout at SS its registers follow the pin by 250 to 275 ps and its bank clock pins by 310 ps.
# Global routes read the top's registers about 20 ps later than extraction does, which the value
# takes in. Flat timing at FF then has the tiles' registers at the early end of the top's own, so
# a larger value would widen the skew and cost hold at the top's input ports.
export TILE_CLOCK_INSERTION = 280
export TOP_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export PRE_CTS_TCL = $(FLOW_TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_TOP_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 8
# Flat timing read a weight generator path 6.5 ps worse at SS than the flow's last repair on global
# routes, so setup is repaired with 10 ps in hand.
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP_DIR)/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# TIMING ECO
# After detailed routing, repair against extracted wires (eco.tcl), before the fill cells.
export PRE_FILLCELL_TCL = $(FLOW_TOP_DIR)/eco.tcl
export ECO_SETUP_MARGIN = 15
# The ECO's hold margin covers the measured gap between this extraction and sign-off's at FF
# (make hold-gap, runs/021). Over the register ends that sign-off reads under 10 ps of hold, the
# flow's own extraction read up to 5.5 ps more on release 1.1's layout (99 % within 5.2 ps) and up
# to 5.9 ps more on the second trial of the hold work, where one row-sum end that the ECO had left
# at +3.9 ps missed by 1.8 ps at sign-off. 8 ps keeps 2 ps over the largest gap seen. Output ports
# differ by more, since each session picks its own port reference; their buffers stay.
export ECO_HOLD_MARGIN = 8
export ECO_INPUT_HOLD_MARGIN = 10
# Buffers before each tile's clock pin in the ECO, about 25 ps each at SS, set by where the top's
# tree puts the top's own registers. This layout's tree clocks them from 760.2 to 822.1 ps at SS,
# and with two buffers the tiles' banks came at 881.2 ps, 121.0 ps after the earliest, against the
# 120 ps allowed across the hierarchy (runs/026). One buffer puts the tiles about 25 ps earlier.
# Release 1.2's tree clocked the top's registers later, and there one buffer left the tiles'
# earliest registers 128.1 ps before the top's latest (runs/023 and 024).
export ECO_TILE_CLOCK_STAGES = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP_DIR)/final_pre.tcl
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# HOOKS OF EACH STAGE
# A stage is run again when one of its own hooks or the tile views that it reads change.
export FLOORPLAN_HOOKS = $(addprefix $(FLOW_TOP_DIR)/,floorplan.tcl tiles.tcl pins.tcl pdn.tcl) \
                         $(PROJECT_DIR)/flow/gse_tile/scan_swap.tcl $(PROJECT_DIR)/tools/keep_logic.tcl \
                         $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
export PLACE_HOOKS = $(addprefix $(FLOW_TOP_DIR)/,regions.tcl place_post.tcl scan_tree.tcl place_repair.tcl port_buffers.tcl picture.tcl) \
                     $(PROJECT_DIR)/flow/gse_tile/scan_stitch.tcl $(PROJECT_DIR)/tools/keep_logic.tcl
export CTS_HOOKS = $(FLOW_TOP_DIR)/cts_pre.tcl $(FLOW_TOP_DIR)/cts_post.tcl $(FLOW_TOP_DIR)/scan_leaves.tcl $(FLOW_TOP_DIR)/input_hold.tcl $(PROJECT_DIR)/tools/hold_repair.tcl \
                   $(PROJECT_DIR)/tools/keep_logic.tcl
export GRT_HOOKS = $(FLOW_TOP_DIR)/route_pre.tcl $(FLOW_TOP_DIR)/input_hold.tcl $(PROJECT_DIR)/tools/hold_repair.tcl $(PROJECT_DIR)/tools/keep_logic.tcl
export ROUTE_HOOKS = $(FLOW_TOP_DIR)/eco.tcl $(FLOW_TOP_DIR)/hold_takeback.tcl $(FLOW_TOP_DIR)/port_skew.tcl $(FLOW_TOP_DIR)/upper_grid.tcl $(FLOW_TOP_DIR)/tile_feed.tcl $(PROJECT_DIR)/tools/hold_repair.tcl $(PROJECT_DIR)/tools/keep_logic.tcl
export FINAL_HOOKS = $(FLOW_TOP_DIR)/final_pre.tcl $(TILE_GDS)
# HAND-OFF VIEWS
# The top's views are written like the tile's, one corner a session, with the tile's view of the
# same corner loaded.
export VIEWS_SDC_FILE ?= $(PROJECT_DIR)/constraints/vallenar_gse/func.sdc
export VIEW_SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export VIEW_TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/gse_tile_TT.lib
export VIEW_FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export VIEWS_HOOKS = $(FLOW_TOP_DIR)/views.tcl $(VIEWS_SDC_FILE)
