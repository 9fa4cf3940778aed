include = "signoff/hag_part.limits.toml"
design = "designs/hag_part.json"

[files]
synth = "build/hag_part/synth/hag_part.v"
def = "build/hag_part/final/hag_part.def"
gds = "build/hag_part/final/hag_part.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
