HAG_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BANK_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
export PART_MACRO = hag_part

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hag
export DESIGN_NICKNAME = hag
export SDC_FILE = $(HAG_ROOT)/constraints/hag_func.sdc
export HAG_SDC = $(SDC_FILE)

# Store banks and the partitions' abstract, with slow and fast views for
# repair.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(HAG_PART_VIEWS)/hag_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib $(HAG_PART_VIEWS)/hag_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib $(HAG_PART_VIEWS)/hag_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib $(HAG_PART_VIEWS)/hag_part_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# FLOORPLAN
# flow/scripts/hag_outline.py derives the die from the synthesized area with
# scan flops and 10% for the buffers of placement, the partitions and the
# banks, at 61.5% of the core less the blocks and their halos, and writes
# the strip and channel heights beside it. The specification asks for 60% or
# more after placement. Planned at 64%, the top's detailed route did not
# converge (Metal3 at 78% of its tracks at global route); at 60% and 62% the
# placement left the southern channels over their tracks (run 017). The
# outline moves in steps of one row of 3.78 um: in run 019 the die of 2026.08
# um placed at 59.7%, and the next row down, 2022.30 um, at 60.1% and 59.9%,
# where the ECO twice ended with the banks' write data short (-1.42 and
# -0.52 ns). The partitions' pin regions then held only their registers, at
# a quarter of their area, and left 120,000 um2 of the strip empty. Sized to
# their registers, they let the die of 2018.52 um place at 60.7% (run 020).
export UTILISATION_TARGET = 62.5
export GROWTH_ALLOWANCE = 10
include $(HAG_OUTLINE)
export MAKE_TRACKS = $(HAG_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1

# Scan flops go in before the power grid. The reset synchronisers stay
# plain and out of the chains, as the test-mode bypass expects.
export POST_FLOORPLAN_TCL = $(HAG_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE = u_rst_*
export IO_CONSTRAINTS = $(HAG_ROOT)/flow/scripts/hag_pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 20

# MACROS
# The pin edges keep 10 um for pin access, the other edges 2 um.
export MACRO_PLACEMENT_TCL = $(HAG_ROOT)/flow/scripts/hag_macros.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_EDGE_HALO = 2

# POWER GRID
export PDN_TCL = $(HAG_ROOT)/flow/scripts/hag_pdn.tcl

# PLACEMENT
# The outer columns' stretch of the bank-port channels takes few cells, so
# the strip holds most of them. At a density of 0.69 the strip's middle
# packed to 75 to 80% and its horizontal layers overflowed at global routing
# (20,320 against 4,574 with the old pin regions, whose empty area had kept
# the middle open); at 0.65 the strip spreads and 8,400 remain (run 020).
# Chains 16 to 23 are the top's: one for the AXI clock, the rest for clk.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(HAG_ROOT)/flow/scripts/hag_scan_stitch.tcl
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAINS = 8

# CLOCK TREE
# The planned gates stand at the centre of their registers before the tree,
# fixed, so that the tree feeds them early and balances their branches. The
# tree balances the partitions' clk_i by the insertion delay in their views.
# After it the banks and axi_clk get their clocks by schedule
# (flow/scripts/hag_clock_schedule.tcl).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(HAG_ROOT)/flow/scripts/hag_clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HAG_ROOT)/flow/scripts/hag_clock_schedule.tcl
export BANK_CLOCK_EARLIEST = 1.0
export BANK_CLOCK_LATEST = 0.5
export AXI_CLOCK_TOLERANCE = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# TopMetal1 in full, diodes at the partitions' inputs and at the gates that
# they drive, then global routing with repair at both corners. Global
# routing still reports overflow in the first bank-port channel, against
# capacities cut for pin access, so it ends with it rather than stopping,
# and the detailed route settles it.
export PRE_GLOBAL_ROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The detailed route costs the far banks' write data about 2.3 ns against
# the global route's estimate (run 015), so repair here keeps a margin.
export SETUP_SLACK_MARGIN = 0.5
# Repair runs again on the routes of the nets that the flow's repair
# changed, whose detours through the central column undid it (run 023).
export POST_GLOBAL_ROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_grt_repair.tcl
export GRT_REPAIR_ROUNDS = 4

# DETAILED ROUTING
# Fill without decap cells, which break the kit's Metal1 rule M1.b, goes in
# ahead of the router.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(HAG_ROOT)/flow/scripts/hag_part_fill.tcl
# The router stops after 25 minutes with what violations it has left, and
# after one round of antenna repair, since each round routes the channels
# afresh.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -droute_time_limit 1500
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# FINISH
# The routed partitions' GDS goes in with the banks'.
export ADDITIONAL_GDS += $(HAG_PART_GDS)
