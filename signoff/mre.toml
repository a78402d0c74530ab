include = ["signoff/mre.limits.toml", "signoff/mre_power.toml"]
design = "design.json"

[files]
synth = "build/synth/mre.v"
def = "build/flow/8_final.def"
gds = "build/flow/mre.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# centroid banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# calibration
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# group table, point list, track tables
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# clock, reset and test pins
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 10

# scan chains: the tester's budget in shift, the marker output's in func
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_registers.ack"]
reason = "four-phase request and acknowledge of the APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_apb.req_strb"]
reason = "request held stable from the rise of req until the acknowledge is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_registers.resp_rdata", "u_registers.resp_error"]
reason = "read data held stable from the rise of ack until req is seen low"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set by the tester before a test and held through it"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis, and the chains are held in functional mode"

# functional ports during shift, at the tester's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10
