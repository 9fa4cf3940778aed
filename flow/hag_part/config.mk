HAG_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FIFO_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hag_part
export DESIGN_NICKNAME = hag_part
export SDC_FILE = $(HAG_ROOT)/constraints/hag_part_func.sdc
# The flow unsets SDC_FILE before the tree's hook reads the constraints again.
export HAG_SDC = $(SDC_FILE)

# FIFO macros, with their slow and fast views for repair
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FIFO_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(FIFO_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(FIFO_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(FIFO_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(FIFO_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# FLOORPLAN
# The outline comes from the synthesized area, by flow/scripts/outline.py:
# standard cells with scan flops and 5% for the buffers of placement, at 79%
# of the core less the macros and halos, on the partition's share of the die
# width. The specification asks for 62% or more after placement. Four
# partitions and three 9.6 um channels fill the store's width.
export PARTITION_WIDTH = 842.4
export UTILISATION_TARGET = 79
export GROWTH_ALLOWANCE = 5
include $(HAG_OUTLINE)
export MAKE_TRACKS = $(HAG_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(HAG_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# Scan flops go in before the power grid.
export POST_FLOORPLAN_TCL = $(HAG_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_CHAINS = 4
export IO_CONSTRAINTS = $(HAG_ROOT)/flow/scripts/hag_part_pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
# 234 pins share the 115 um of north edge above the corridor, so pins take
# every track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 5

# MACROS
export MACRO_PLACEMENT_TCL = $(HAG_ROOT)/flow/scripts/hag_part_macros.tcl
# The pin edges keep 10 um for pin access, the other edges 2 um.
export MACRO_PLACE_HALO = 10 10
export MACRO_EDGE_HALO = 2
export FIFO_CHANNEL = 50

# POWER GRID
export PDN_TCL = $(HAG_ROOT)/flow/scripts/hag_part_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.78
export POST_GLOBAL_PLACE_TCL = $(HAG_ROOT)/flow/scripts/scan_stitch.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. The channel gates move to
# the channels' branch point. After the tree the FIFO macros get a clock
# buffer of their own, ahead of the registers for their read.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(HAG_ROOT)/flow/scripts/hag_part_clock.tcl
export FIFO_CLOCK_ADVANCE = 1.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HAG_ROOT)/flow/scripts/hag_part_fifo_clock.tcl
# Hold into the kit's SRAMs needs this margin.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# Buffers and diodes at the ports, then global routing with repair at both
# corners, and design repair once more after timing repair. The layer
# adjustments are in FASTROUTE_TCL, since the placer reads them too.
export PRE_GLOBAL_ROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_part_ports.tcl
export POST_GLOBAL_ROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_part_repair.tcl
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# and one repair buffer came out at 304.5 fF against its 300 fF (run 019), so
# the design repair after timing repair keeps 15% of each limit in hand.
# Kept from placement on as CAP_MARGIN, the margin gave a clock tree of 859
# buffers against 723, and 0.3 mW more idle power a partition (run 019).
export HAG_CAP_MARGIN = 15
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# which took 0.38 ns from the FIFO level's path to the watermark at 76%
# (run 015), and 0.55 ns in run 019, where sign-off read -0.341 ns on it with
# 0.4 ns kept here; repair keeps 0.7 ns.
export SETUP_SLACK_MARGIN = 0.7

# DETAILED ROUTING
# Fill without decap cells, which break the kit's Metal1 rule M1.b, goes in
# ahead of the router.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_part_fill.tcl
