# Nederland-BIU sign-off

include = "signoff/biu.limits.toml"
design = "design.json"

# Double every tool's time-out
# In a whole run the checks share the machine, and the RTL comparison there
# reported differences that the same database does not show when the check runs
# alone.
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/biu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biu_shift.sdc"]

# Ports that the limits leave without a budget
# The fabric reset is timed as an AHB input. scan_en reaches every scan flop
# and clock gate within one clk period, so it comes from a register beside the
# block. The other scan ports take the AXI budget in functional mode, and in
# shift mode every port takes at least the LSU one.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# Register-file macro
# The flow copies the kit's Liberty without its power tables, so each macro
# counts the 0.9 mW of the limits and not the kit's 5 mW on top of it.
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]
lib = "$flow/kit/fakeregfile_32x46.lib"

# Main reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released by the two-stage reset synchronizer u_main_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset from its pin"

# Fabric reset
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_stage1", "u_fabric_reset.u_stage2"]
modes = ["func"]
reason = "hresetn is asserted asynchronously and released through the two-stage reset synchronizer u_fabric_reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.busy_q", "u_ahb.grace_q*"]
modes = ["func"]
reason = "the AHB response flops take hresetn as a synchronous reset: the fabric releases it on an hclk edge, timed as an hclk input, and its asynchronous assertion may reach them one edge apart, which changes only the responses of a manager that is itself in reset; the bridge request takes the reset only through u_fabric_reset, at the edge after its payload has loaded from registered terms"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "test_mode bypasses u_fabric_reset, so the tester drives the fabric reset from its pin on an hclk edge"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req*", "u_regs.bridge_ack*"]
reason = "four-phase request and acknowledge of the register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_main_reset.u_stage2"]
reason = "the main reset state enters the fabric domain through the two-flop synchronizer u_ahb.u_main_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr*", "u_ahb.bridge_wdata*", "u_ahb.bridge_write*", "u_regs.bridge_rdata*"]
reason = "payload and read data are held stable while the synchronized request or acknowledge enables their capture"

# Tied and unread ports
[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_awprot"]
reason = "every burst is INCR and every write an unprivileged, non-secure data access, and the AXI fields keep their full width"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and a SEQ transfer is taken like a NONSEQ one"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register field is 10 bits, so the upper write data bits reach no register"

[[allow]]
what = "unread_input"
names = ["lsu_st_addr[0]", "lsu_st_addr[1]", "lsu_st_addr[2]", "lsu_st_addr[3]"]
reason = "a store lies within one 16-byte chunk with these bits zero, and the strobe gives its bytes"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Coverage
[[coverage.exclude]]
module = "biu_axi_wr"
text = ["aw_read_pointer + 1'b1", "aw_write_pointer + 1'b1"]
reason = "with AW_DEPTH 2 the AW queue has one place, so each pointer always wraps to zero and never increments"
