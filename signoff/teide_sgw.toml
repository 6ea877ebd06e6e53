include = "signoff/teide_sgw.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/teide_sgw/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_filled.gds"

# IR feed points
# The chip's six TopMetal2 taps of each rail, at a quarter and three quarters
# of the core height and at a sixth, a half and five sixths of its width, each
# on the nearest TopMetal1 strap of its net. Written by scripts/power_sources.tcl
# from the floorplan database.
[power]
sources.VDD = [["TopMetal1", 481.20, 457.38], ["TopMetal1", 1312.80, 457.38], ["TopMetal1", 2220.00, 457.38], ["TopMetal1", 481.20, 1349.46], ["TopMetal1", 1312.80, 1349.46], ["TopMetal1", 2220.00, 1349.46]]
sources.VSS = [["TopMetal1", 476.80, 457.38], ["TopMetal1", 1384.00, 457.38], ["TopMetal1", 2215.60, 457.38], ["TopMetal1", 476.80, 1349.46], ["TopMetal1", 1384.00, 1349.46], ["TopMetal1", 2215.60, 1349.46]]

# Macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]


# Scan chains are stitched in the placed database; the RTL has the ports,
# with scan_out tied low. Held in functional mode for the comparisons.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ing_tuser[6]"]
reason = "Teide-SGW interface, Ports: ing_tuser is read on the first beat as [5:0] stream index and [7] configuration frame; [6] is ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tlp_builder.commit_gray_q", "u_tlp_builder.commit_count[8]", "u_tlp_former.sent_gray_q", "u_tlp_former.sent_count[4]", "u_credit_crossing.write_gray", "u_credit_crossing.write_count[3]", "u_credit_crossing.read_gray", "u_credit_crossing.read_count[3]", "u_credit_crossing.core_warn_seen", "u_reset_control.request", "u_reset_control.ack", "u_core_mbist.refuse_q", "u_core_mbist.remote_start_q", "u_pcie_mbist.done_q", "u_pcie_mbist.fail_q", "u_tlp_former.former_idle_q"]
reason = "Gray counts of pieces committed, frames sent and credit FIFO pointers, each stepping by one (synthesis shares the top bit of each binary count with its Gray code); single-bit reset handshake, MBIST start, refuse, done, fail and idle levels"

[[crossing]]
scheme = "qualified"
from = ["u_credit_crossing.entry"]
reason = "credit FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset.u_sync.sync_meta"]
modes = ["func", "mbist"]
reason = "core reset pin, asserted and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["pcie_rst_n"]
to = ["u_reset_control.u_pcie_pin.sync_meta", "u_reset_control.u_pcie_reset.u_sync.sync_meta"]
modes = ["func", "mbist"]
reason = "pcie reset pin, synchronized in its own domain and, for the joint reset, in the core domain"

# Coverage exclusions

[[coverage.exclude]]
module = "mbist_controller"
text = ["default: begin"]
reason = "the state register holds only the eleven codes the case lists, so codes 11 to 15 are never entered"

[[coverage.exclude]]
module = "sram_*"
text = ["cmp_en_q && ("]
reason = "a miss needs a faulty macro. The macro models return what March C- wrote, and no port input can change a word during the test."

[[coverage.exclude]]
module = "e2e_checker"
text = ["if (keep_older & keep_newer) begin"]
reason = "a first beat reaches the checker one cycle after it is accepted, at least three cycles after the last beat of the frame before. That is the cycle in which the older frame is decided, so both slots are never held without a decision."

[[coverage.exclude]]
module = "e2e_checker"
text = ["end else if (fault_now) begin"]
reason = "sticky fault for the unit bench. The ing_tready pacing keeps at most two frames in the checker, and every parser result and decision has its frame."

[[coverage.exclude]]
module = "buffer_manager"
text = ["(frame_end & stored_valid[stored_tail])"]
reason = "sticky error for a third frame or verdict waiting for a descriptor, or for a page taken from an empty pool. Admission reserves six pages, and a descriptor is written within a few cycles of its verdict, before a third frame can end."

[[coverage.exclude]]
module = "packet_buffer"
text = ["end else if (|overflow_now) begin"]
reason = "ingress writes step one bank a cycle and meet one bank twice only at a page or frame boundary, and the egress reader holds back a third read of one bank in a row, so a bank write buffer never takes a third beat"

[[coverage.exclude]]
module = "tlp_builder"
text = ["queue_data1 <= fixing ? 64'd0 : eg_data", "queue_data2 <= fixing ? 64'd0 : eg_data"]
reason = "while an ABORTED slot is finished no egress beat is taken and every cycle that queues a zero word also writes the oldest one out, so zero words only enter the first queue entry"
