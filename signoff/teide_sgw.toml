include = "signoff/teide_sgw.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/teide_sgw/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tlp_builder.commit_gray_q", "u_tlp_builder.commit_count[8]", "u_tlp_former.sent_gray_q", "u_tlp_former.sent_count[4]", "u_credit_crossing.write_gray", "u_credit_crossing.read_gray", "u_credit_crossing.core_warn_seen", "u_reset_control.request", "u_reset_control.ack", "u_core_mbist.refuse_q", "u_core_mbist.remote_start_q", "u_pcie_mbist.done_q", "u_pcie_mbist.fail_q", "u_tlp_former.former_idle_q"]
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
