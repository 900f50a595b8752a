# ============================================================================
# r2c_compact.toml : sign-off of release 1.7, the compact derivative
# ============================================================================

include = "signoff/r2c_compact.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# Release 1.5's synthesis at 1111 ps, which the derivative shares, and the
# derivative's own layout
[vars]
synth     = "build/synth"
compact   = "build/compact"
power_run = "test=workload"

[files]
synth = "$synth/r2c.v"
def   = "$compact/flow/final/r2c.def"
gds   = "$compact/flow/final/r2c.gds"

# ----------------------------------------------------------------------------
# Ports and pin order of release 1.2
# ----------------------------------------------------------------------------
# The start is release 1.5's final DEF, which has them. The outline and pin
# positions are the derivative's own.
[frozen]
start  = "$compact/start/r2c.def"
keep   = ["ports", "pin_order"]
reason = "the compact derivative keeps release 1.2's ports and the order of its pins along each edge, so that the top keeps its bus order (r2c block specification, section 12)"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/r2c_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/r2c_shift.sdc"]

# ----------------------------------------------------------------------------
# Runs beyond the bench's twelve
# ----------------------------------------------------------------------------
# The same testbench with the runs of the lane writer's closes, of
# configuration writes racing a row, and of both resets in the middle of
# the nine-pass case with a multi-pass case after them, which the twelve-run
# cap of the main bench leaves out. Coverage and mutants run them; tb/run.sh
# and make bench run them with the others.
[[extra_bench]]
top      = "r2c_tb"
files    = ["tb/r2c_tb_checks.sv", "tb/r2c_tb.sv"]
plusargs = ["+test=lane_close", "+test=lane_close +seed=2", "+test=config_race", "+test=config_race +seed=2",
            "+test=both_reset +case=wide,deep"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports in func keep the budgets of the interface whose clock they
# share (chains 0 to 6 core_clk, chain 7 hclk), as the constraints give them.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.445]

# In shift every port keeps its func budget against the 10 ns clocks.
[[timing.port]]
name      = ["ahb_*", "scan_in[7]", "scan_out[7]"]
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = ["row_*", "col_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.445]

# ----------------------------------------------------------------------------
# Inputs the design does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only NONSEQ and SEQ start an access, and IDLE and BUSY get the same zero-wait OKAY, so htrans[0] tells nothing (r2c interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest register field is a 28-bit descriptor, and unused bits are ignored on writes (r2c interface, section 5.2)"

[[allow]]
what   = "unread_input"
names  = ["row_tkeep[0]", "row_tkeep[1]", "row_tkeep[2]", "row_tkeep[3]", "row_tkeep[4]", "row_tkeep[5]",
           "row_tkeep[6]", "row_tkeep[7]", "row_tkeep[9]", "row_tkeep[10]", "row_tkeep[11]", "row_tkeep[12]",
           "row_tkeep[13]", "row_tkeep[14]", "row_tkeep[15]", "row_tkeep[17]", "row_tkeep[18]", "row_tkeep[19]",
           "row_tkeep[20]", "row_tkeep[21]", "row_tkeep[22]", "row_tkeep[23]", "row_tkeep[25]", "row_tkeep[26]",
           "row_tkeep[27]", "row_tkeep[28]", "row_tkeep[29]", "row_tkeep[30]", "row_tkeep[31]"]
reason = "word k of a beat is present when row_tkeep[8k] is 1, and word 0 always is, so only bits 8, 16 and 24 are read (r2c interface, section 2.1)"

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_q", "u_ahb.acknowledge_q"]
reason = "four-phase request and acknowledge of every AHB-Lite access, each through a two-stage synchronizer (r2c block specification, section 2)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "asserted asynchronously, released through the core reset synchronizer (r2c block specification, section 2)"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_reset.stage1_q", "u_ahb_reset.stage2_q"]
reason = "asserted asynchronously, released through the hclk reset synchronizer (r2c block specification, section 2)"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2_q"]
reason = "the synchronized core reset enters the hclk side through a synchronizer of its own, so that the hclk side answers ERROR while the core is in reset (r2c block specification, section 2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.transfer_addr_q", "u_ahb.transfer_write_q", "u_ahb.transfer_wdata_q", "u_ahb.transfer_size_ok_q"]
reason = "address, write flag and write data are held by the hclk side while the request is up, and taken by the core side on the synchronized request (r2c block specification, section 2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.answer_rdata_q", "u_ahb.answer_error_q"]
reason = "read data and response are held by the core side while the acknowledge is up, and taken by the hclk side on the synchronized acknowledge (r2c block specification, section 2)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
reason = "the raw reset also gates row_tready and col_tvalid (r2c block specification, section 2), and through both handshakes it reaches the stream registers; its assertion comes with the synchronized reset, which holds those registers, and its release passes the gates while the synchronized reset still holds them for two cycles"

# ----------------------------------------------------------------------------
# Generated files held equal to a fresh build
# ----------------------------------------------------------------------------
# Test cases written by the reference model (make cases-built)
[[rebuilt]]
committed = "tests/cases/*/*.hex"
built     = "build/model/cases/*/*.hex"

[[rebuilt]]
committed = "tests/cases/README.rst"
built     = "build/model/cases/README.rst"

# Hand-off views of the derivative's final database, written by make compact-views
[[rebuilt]]
committed = "views/release_1.7/r2c.lef"
built     = "$compact/flow/views/r2c.lef"

[[rebuilt]]
committed = "views/release_1.7/r2c_*.lib"
built     = "$compact/flow/views/r2c_*.lib"

[[rebuilt]]
committed = "views/release_1.7/r2c_pin_order.csv"
built     = "$compact/flow/views/r2c_pin_order.csv"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "$power_run"
