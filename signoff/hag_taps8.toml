include = "signoff/hag.limits.toml"
name = "hag_taps8"
design = "designs/hag_taps8.json"
related_clocks = [["clk", "axi_clk"]]

# EIGHT TAPS
# The RTL with TAPS = 8, the top of the range that the design accepts, for
# the testbench alone; the layout is built at TAPS = 2. Three runs of the
# bench are left out, because their stimulus or data is fixed for two taps:
# the channel run's dead-time block waits a fixed 100 cycles, which ends
# before its last pulse at eight taps, the coincidence run's start and read
# sweeps are timed for a record two samples after its crossing, and the
# model run's case is the locked data of TAPS = 2.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
