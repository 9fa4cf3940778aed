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

# REGISTER BUS BITS
[[allow]]
what = "unread_input"
names = ["cfg_addr_i[0]", "cfg_addr_i[1]"]
reason = "the register bus carries byte addresses like the AXI port, and every partition register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["cfg_wdata_i[16]", "cfg_wdata_i[17]", "cfg_wdata_i[18]", "cfg_wdata_i[19]", "cfg_wdata_i[20]", "cfg_wdata_i[21]", "cfg_wdata_i[22]", "cfg_wdata_i[23]", "cfg_wdata_i[24]", "cfg_wdata_i[25]", "cfg_wdata_i[26]", "cfg_wdata_i[27]", "cfg_wdata_i[28]", "cfg_wdata_i[29]", "cfg_wdata_i[30]", "cfg_wdata_i[31]"]
reason = "at TAPS = 2 only the weights of taps 0 and 1 are stored, and no other partition field lies above bit 15; the bus keeps 32 bits for TAPS up to 8"
