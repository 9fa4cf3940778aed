include = "signoff/hag_part.limits.toml"
design = "designs/hag_part.json"

[files]
synth = "build/hag_part/synth/hag_part.v"
def = "build/hag_part/final/hag_part.def"
gds = "build/hag_part/final/hag_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/hag_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hag_part_shift.sdc"]

# PORT BUDGETS
# Derived from the top's registers at the pins (Rangitoto-HAG physical
# design, Partition budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "adc_i*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, chains are stitched after global placement, and synthesis's own clock gates get test_mode_i on their test enable"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested where it stands, so the top's banks are in its bench.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
