include = "signoff/feed_arbiter.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/feed_arbiter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feed_arbiter_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/feed_arbiter_capture.sdc"]

# every port's driver and load; the functional ports' budgets while their registers shift and capture on tclk
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rxa_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["rxb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.8]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops before placement and stitches 16 chains by placement after it, into the scan_out gates that the RTL holds low in functional mode"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

# the testbench's sustained workload gives the activity
[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to another, clocked by the launching tree"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike; only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "no register of the map has a field in bits 30 to 20, and writes to undefined bits are ignored (interface, Register map)"

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_radio.write_gray", "u_rx_radio.write_count[3]", "u_rx_radio.read_gray", "u_rx_radio.read_count[3]",
        "u_rx_fiber.write_gray", "u_rx_fiber.write_count[3]", "u_rx_fiber.read_gray", "u_rx_fiber.read_count[3]",
        "u_egress.write_gray", "u_egress.write_count[6]", "u_egress.read_gray", "u_egress.read_count[6]"]
gated_by = ["u_reset_sync_rxa_read.stopped", "u_reset_sync_rxa_read.request", "u_reset_sync_rxa_read.cleared", "u_reset_sync_rxa_read.u_partner_sync.q[2]", "u_reset_sync_rxa_read.u_partner_sync.q[1]",
            "u_reset_sync_rxb_read.stopped", "u_reset_sync_rxb_read.request", "u_reset_sync_rxb_read.cleared", "u_reset_sync_rxb_read.u_partner_sync.q[2]", "u_reset_sync_rxb_read.u_partner_sync.q[1]",
            "u_reset_sync_egress_write.stopped", "u_reset_sync_egress_write.request", "u_reset_sync_egress_write.cleared", "u_reset_sync_egress_write.u_partner_sync.q[2]", "u_reset_sync_egress_write.u_partner_sync.q[1]",
            "u_reset_sync_egress_read.stopped", "u_reset_sync_egress_read.request", "u_reset_sync_egress_read.cleared", "u_reset_sync_egress_read.u_partner_sync.q[2]", "u_reset_sync_egress_read.u_partner_sync.q[1]"]
reason = "Gray-coded FIFO pointers of the two port FIFOs and the egress FIFO; the top bit of each binary count equals the top bit of its Gray count, and synthesis keeps one register for both, so only that bit of each binary count is named. The core and decoder sides' pointer synchronizers are cleared by their crossing reset (its stopped, request and cleared registers and its synchronized partner-stopped and partner-answer levels, in the synchronizers' own domain)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.transfer_request", "u_ahb_regs.transfer_ack", "u_ahb_regs.counter_request", "u_event_counters.read_ack"]
gated_by = ["u_reset_sync_transfer_core.stopped", "u_reset_sync_transfer_core.request", "u_reset_sync_transfer_core.cleared", "u_reset_sync_transfer_core.u_partner_sync.q[2]", "u_reset_sync_transfer_core.u_partner_sync.q[1]"]
reason = "request and acknowledge levels of the four-phase handshakes that carry the configuration to clk_core and the counter reads back to hclk. The core side's request synchronizers are cleared by the core side's crossing reset (its stopped, request and cleared registers and its synchronized partner-stopped and partner-answer levels, in clk_core)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_rxa_write.released", "u_reset_sync_rxa_answer.q", "u_reset_sync_rxa_read.request",
        "u_reset_sync_rxb_write.released", "u_reset_sync_rxb_answer.q", "u_reset_sync_rxb_read.request",
        "u_reset_sync_transfer_hclk.released", "u_reset_sync_transfer_answer.q", "u_reset_sync_transfer_core.request",
        "u_reset_sync_egress_write.stopped", "u_reset_sync_egress_write.request", "u_reset_sync_egress_write.answer",
        "u_reset_sync_egress_read.stopped", "u_reset_sync_egress_read.request", "u_reset_sync_egress_read.answer"]
reason = "stopped, request and answer levels of the crossing resets, each taken by a two-flop synchronizer with no clear in the other side's clock (u_partner_sync of a crossing reset, or the answer synchronizer of a port or bus side): a side clears what the other side reads only once that side is seen stopped, and leaves reset only once its request, sent after its own reset was released, has come back as the other side's answer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_radio.entry", "u_rx_fiber.entry", "u_egress.g_sideband[*].entry"]
reason = "FIFO words, read only behind a synchronized Gray write pointer that shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.channel_feed", "u_ahb_regs.channel_enable", "u_ahb_regs.block_timeout", "u_ahb_regs.counter_select",
        "u_event_counters.read_value"]
reason = "configuration, counter selection and counter value, held stable from the request to the acknowledge of their handshake and taken only when the synchronized request or acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dec_n", "rst_rxa_n", "rst_rxb_n", "hresetn"]
reason = "each reset is sampled, with no asynchronous clear, by a two-flop reset synchronizer in every domain that it resets, so that it asserts and releases at an edge of that domain's clock"

[[crossing]]
scheme = "other"
from = ["dec_credit"]
modes = ["capture"]
reason = "the port's budget is given against clk_dec, while in capture mode its register takes the OCC's pulses; the tester holds dec_credit steady around a capture"
