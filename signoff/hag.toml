include = "signoff/hag.limits.toml"
design = "designs/hag.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hag/synth/hag.v"
def = "build/hag/final/hag.def"
gds = "build/hag/final/hag.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "hag_part"
lef = "build/hag_part/views/hag_part.lef"
gds = "build/hag_part/final/hag_part.gds"
lib = { slow = "build/hag_part/views/hag_part_slow.lib", typical = "build/hag_part/views/hag_part_typ.lib", fast = "build/hag_part/views/hag_part_fast.lib" }
