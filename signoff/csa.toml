include = "signoff/csa.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is link_clk divided by two in the same PLL, rising edges aligned
related_clocks = [["cfg_clk", "link_clk"]]

# the placed database can stand in while working: -D stage=4_place, and
# another build folder with -D flow=build/NAME
[vars]
stage = "6_final"
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csa_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csa_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# header queues: each lane's write and read counts cross as Gray codes
[[crossing]]
scheme = "synchroniser"
from = ["u_*_queue.g_write_sync[*].u_sync.d", "u_*_queue.g_read_sync[*].u_sync.d"]
reason = "Gray pointer: the write and read counts of each header queue lane, read through two-stage synchronizers on the other side"

# free-line FIFOs of the line buffers; synthesis shares the Gray count's top bit with the binary count
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_lines.push_gray", "u_ingress_lines.push_bin[6]", "u_egress_lines.push_gray", "u_egress_lines.push_bin[6]"]
reason = "Gray pointer: the push count of each line buffer's free-line FIFO"

# crossing reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.link_req", "u_reset_ctrl.link_down", "link_emu_reset", "u_reset_ctrl.emu_down", "u_reset_ctrl.emu_ack"]
reason = "handshake: the request, acknowledge and reset states that csa_reset_ctrl exchanges between the link and emulator domains, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["emu_bad_slot_toggle"]
reason = "handshake: a toggle for each bad emulator slot, turned back into a pulse by the edge detector behind the synchronizer in the link domain"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "emu_rst_n", "cfg_rst_n"]
reason = "outside pin, reset synchronizer: each domain reset is asserted asynchronously and released through csa_reset_sync"

# storage read in the other domain
[[crossing]]
scheme = "qualified"
from = ["u_ireq_queue.lane_mem", "u_isnp_queue.lane_mem", "u_irsp_queue.lane_mem", "u_ereq_queue.lane_mem", "u_esnp_queue.lane_mem", "u_ersp_queue.lane_mem"]
reason = "FIFO words of the header queues, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_lines.free_mem", "u_egress_lines.free_mem"]
reason = "FIFO words of the free-line FIFOs, taken only after the synchronized Gray push pointer has returned the line's credit"

# capture: the register block runs on test_clk, which the tester holds low while link_clk pulses
[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["u_csr.threshold_cfg"]
to = ["snoop_threshold"]
reason = "static configuration: SNOOP_THRESHOLD is held on test_clk, which stays low through the capture"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_csr.lrx_flits", "u_csr.ltx_flits", "u_csr.snoops_local", "u_csr.snoops_forwarded", "u_csr.back_invals", "u_csr.recovery_link", "u_csr.emu_reset_link", "u_csr.timeout_held", "u_csr.bad_slot_held"]
to = ["csr_rdata", "u_csr.status_timeout", "u_csr.status_bad_slot"]
reason = "test mode: the register block's flops are clocked by test_clk, which stays low through the capture, so they take nothing from the link domain then; in func both sides are timed as one clock"

# AXI4-Lite responses are OKAY (0) or SLVERR (2) only
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the block answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[2*]", "csr_wdata[3*]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no register has a writable bit above bit 15, so the upper two bytes of write data and their strobes are ignored"
