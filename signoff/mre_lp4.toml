include = ["signoff/mre.limits.toml", "signoff/mre_l4.limits.toml", "signoff/mre_power_$grid.toml", "signoff/mre_lp4_macro.toml"]
name = "mre-lp4"
design = "$design"

# chip TopMetal2 grid that feeds the ir drop analysis (200, 400, 800, edges or south)
[vars]
grid = "200"

# release 2.2's layout and netlist; its RTL is the four-lane copy with 2.1's patches and the mends
flow = "build/lp4/flow"
synth = "build/lp4/synth/mre.v"
design = "build/lp4/design.json"

[files]
synth = "$synth"
def = "$flow/8_final.def"
gds = "$flow/mre.gds"

# ports, pin shapes and order, and the outline of release 1.1, whose layout the chip takes in place
[frozen]
start = "build/eco/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 replaces release 2.0, 2.1 or 1.3 in the chip's floorplan without a change to its pins"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mre_func_mend.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mre_capture.sdc"]

# centroid banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# calibration
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# group table, point list, track tables
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# test clock in capture
[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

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

# scan chains: the tester's budget in shift and capture, the marker output's in func
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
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
reason = "both resets assert asynchronously and release through two-flop reset synchronizers; the APB domain takes rst_n through a two-flop synchronizer"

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

# a chain may end on an APB-domain flop, and scan_out carries chain data only in test mode
[[crossing]]
scheme = "static"
from = ["u_apb.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is defined only in test mode, where both domains run on test_clk"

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

# functional ports during shift and capture, at the tester's budget
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# inputs that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_prot", "cin_data[32]", "cin_data[33]", "cin_data[34]", "cin_data[35]", "cin_data[36]", "cin_data[37]", "cin_data[38]", "cin_data[39]", "cin_data[40]", "cin_data[41]", "cin_data[42]", "cin_data[43]", "cin_data[44]", "cin_data[45]", "cin_data[46]", "cin_data[47]", "cin_data[48]", "cin_data[49]", "cin_data[50]", "cin_data[51]", "cin_data[52]", "cin_data[53]", "cin_data[54]", "cin_data[55]", "cin_data[56]", "cin_data[57]", "cin_data[58]", "cin_data[59]", "cin_data[60]", "cin_data[61]", "cin_data[62]", "cin_data[63]"]
reason = "registers are words, so address bits 1..0 are not decoded; PPROT is ignored; centroid beat bits 63..32 are unused"

# power goal with the macros counted at their simulated rate ([power] macro_mw), set from the
# split of the 2.0 layout on that count (run 37) before the first 2.1 layout, and not moved
# afterwards. 2.0 reads 56.613 mW so. Skipping the bank reads of claimed candidates, 75.3% of
# them on the workload, saves about 7.6 mW, and clock gates on the widest rarely loaded
# register groups about 2.4 mW with their share of the tree; the lookup costs about 0.3 mW.
# The estimate is 46.9 mW.
[[goal]]
figure = "power_mw"
max = 48.0

# no frame longer than release 2.0's
[[goal]]
figure = "bench_frame_cycles"
max = 182941
