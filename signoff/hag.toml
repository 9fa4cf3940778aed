include = "signoff/hag.limits.toml"
design = "designs/hag.json"
related_clocks = [["clk", "axi_clk"]]
# The top has four times the partition's cells and eight times its area.
patience = 4

[files]
synth = "build/hag/synth/hag.v"
def = "build/hag/final/hag.def"
gds = "build/hag/final/hag.gds"

[[mode]]
name = "func"
sdc = ["constraints/hag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hag_shift.sdc"]

# PORT BUDGETS
# Ports that the specification gives no budget: clocks, resets and test.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"

# Functional ports keep their func budgets in shift.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "time_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_2"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_ni", "rst_axi_ni"]
modes = ["func"]
reason = "reset ports, asynchronous to both clocks, each sampled by a two-flop synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_ni", "rst_axi_ni"]
modes = ["shift"]
reason = "in shift test_mode_i replaces each synchroniser's output by its reset port, which the tester holds"

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, chains are stitched after global placement, and synthesis's own clock gates get test_mode_i on their test enable"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "hag_part"
lef = "build/hag_part/views/hag_part.lef"
gds = "build/hag_part/final/hag_part.gds"
lib = { slow = "build/hag_part/views/hag_part_slow.lib", typical = "build/hag_part/views/hag_part_typ.lib", fast = "build/hag_part/views/hag_part_fast.lib" }

# The top has over 10,000 cells, so the kit's extra rules stay out, as at a
# release.
[decks]
extra_rules = false

# PORT BITS
[[allow]]
what = "unread_input"
names = ["axi_awaddr_i[0]", "axi_awaddr_i[1]", "axi_araddr_i[0]", "axi_araddr_i[1]"]
reason = "AXI addresses are byte addresses and every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["axi_wdata_i[31]"]
reason = "below four taps the widest register field written is a 31-bit NEIGHBOUR row, so at TAPS = 2 bit 31 of the write data is not stored; from four taps on it is, as the sign of tap 3 and tap 7"

[[allow]]
what = "constant_output"
names = ["axi_bresp_o[0]", "axi_rresp_o[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

