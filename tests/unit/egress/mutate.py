#!/usr/bin/env python3
"""Mutation check of the unit benches: every mutant must make its bench fail."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
OUT = os.path.join(ROOT, "build", "unit_egress", "mutants")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
MODELS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
          "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
RTL = ["sram_64x64.v", "sram_512x64.v", "sram_512x32.v", "sram_2p_256x32.v", "sync_cell.v", "reset_sync.v",
       "tlp_builder.v", "tlp_former.v", "credit_crossing.v", "reset_control.v", "mbist_controller.v"]

# (name, file, original text, mutated text, bench, plusargs)
MUTANTS = [
    ("former empty flag", "tlp_former.v", "wire        beat_empty = load_tail;", "wire        beat_empty = 1'b0;",
     "tb_egress", ["+TEST=traffic"]),
    ("former 3DW beat 1 order", "tlp_former.v", ": {buffer_head[31:0], tlp_low};",
     ": {tlp_low, buffer_head[31:0]};", "tb_egress", ["+TEST=traffic"]),
    ("former 4DW choice", "tlp_former.v", "(start_slot[52:21] != 32'd0)", "(start_slot[52:22] != 31'd0)",
     "tb_egress", ["+TEST=traffic"]),
    ("former restart pointer", "tlp_former.v", "      read_pointer <= frame_pointer;", "      read_pointer <= 8'd0;",
     "tb_egress", ["+TEST=pcie_reset", "+READY=1", "+SEED=7"]),
    ("former piece count kept", "tlp_former.v", "      frame_piece <= out_piece;", "      frame_piece <= frame_piece;",
     "tb_egress", ["+TEST=pcie_reset", "+READY=1", "+SEED=7"]),
    ("former idle during TLP", "tlp_former.v", "refuse_pcie & ~tlp_busy & ~current_valid", "refuse_pcie",
     "tb_egress", ["+TEST=refuse", "+READY=1", "+SEED=11"]),
    ("former waiting header not withdrawn", "tlp_former.v", "wire        withdraw = refuse_pcie",
     "wire        withdraw = 1'b0 & refuse_pcie", "tb_egress", ["+TEST=refuse", "+READY=1", "+SEED=11"]),
    ("former beat moves on without ready", "tlp_former.v", "end else if (pw_ready_q) begin\n        current_data",
     "end else if (1'b1) begin\n        current_data", "tb_egress", ["+TEST=traffic", "+READY=1", "+SEED=2"]),
    ("former frame counted while held", "tlp_former.v", "frame_sent = pw_ready_q & offered",
     "frame_sent = offered", "tb_egress", ["+TEST=traffic", "+READY=1", "+SEED=2"]),
    ("former starts while refused", "tlp_former.v", "run & ~refuse_pcie & (out_active", "run & (out_active",
     "tb_egress", ["+TEST=refuse", "+READY=1", "+SEED=11"]),
    ("builder recheck", "tlp_builder.v", "(recheck_crc == check_crc2)", "(recheck_crc != check_crc2)",
     "tb_egress", ["+TEST=traffic"]),
    ("builder ring mask", "tlp_builder.v", "(ring_count[6:0] & ring_mask[6:0])", "ring_count[6:0]",
     "tb_egress", ["+TEST=traffic"]),
    ("builder count advance", "tlp_builder.v", "{56'd0, fetched_count + 8'd1}", "{56'd0, fetched_count}",
     "tb_egress", ["+TEST=traffic"]),
    ("builder byte mask", "tlp_builder.v", "        ring_bm_full <= 1'b0;\n", "        ring_bm_full <= 1'b1;\n",
     "tb_egress", ["+TEST=traffic"]),
    ("builder commit before control word", "tlp_builder.v",
     "head_valid & open_frame & ctrl_done & prefix_reached", "head_valid & open_frame & prefix_reached",
     "tb_egress", ["+TEST=traffic", "+READY=1", "+PCIE_HALF=3000", "+SEED=2"]),
    ("builder binary commit count", "tlp_builder.v", "commit_gray_q <= to_gray9(commit_count + 9'd1);",
     "commit_gray_q <= commit_count + 9'd1;", "tb_egress", ["+TEST=traffic"]),
    ("builder space check", "tlp_builder.v", "(used <= 9'd252)", "1'b1", "tb_egress", ["+TEST=stall"]),
    ("builder frame limit", "tlp_builder.v", "(frames_in_flight <= 5'd13)", "1'b1", "tb_egress", ["+TEST=stall"]),
    ("builder early read before write-back", "tlp_builder.v", "next_valid & open_frame & ~slot_asked[next_slot]",
     "next_valid & ~slot_asked[next_slot]", "tb_egress", ["+TEST=traffic"]),
    ("builder release in reset", "tlp_builder.v", "wire        release_go = warn_n & (size_read != sent_count);",
     "wire        release_go = (size_read != sent_count);", "tb_egress", ["+TEST=joint_reset", "+READY=1", "+SEED=9"]),
    ("builder aborted code", "tlp_builder.v", "localparam [3:0] CODE_ABORTED = 4'hC;",
     "localparam [3:0] CODE_ABORTED = 4'hB;", "tb_egress", ["+TEST=core_reset", "+READY=1", "+SEED=5"]),
    ("builder record lost on reset", "tlp_builder.v", "      if (open_frame) begin\n        fixing <= 1'b1;",
     "      if (1'b0) begin\n        fixing <= 1'b1;", "tb_egress", ["+TEST=core_reset", "+READY=1", "+SEED=5"]),
    ("builder writes in warn cycle", "tlp_builder.v", "wire        active = run & warn_n & ~func_block;",
     "wire        active = run & ~func_block;", "tb_egress", ["+TEST=core_reset", "+READY=1", "+SEED=5"]),
    ("credit no discard", "credit_crossing.v", "      discard <= 1'b1;", "      discard <= 1'b0;",
     "tb_credit", []),
    ("credit marker epoch", "credit_crossing.v", "(head[8] == core_epoch)", "1'b1", "tb_credit", []),
    ("credit ready ignores refusal", "credit_crossing.v", "pcie_warn_n & ~core_in_reset_pcie & ~refuse_pcie",
     "pcie_warn_n & ~core_in_reset_pcie", "tb_credit", []),
    ("credit room", "credit_crossing.v", "<= 5'd7;", "<= 5'd8;", "tb_credit", ["+PCIE_HALF=2000", "+SEED=4"]),
    ("reset drop without pcie pin", "reset_control.v", "(ack_core & core_pin_core_n & pcie_pin_core_n)",
     "(ack_core & core_pin_core_n)", "tb_reset", []),
    ("reset pcie clear", "reset_control.v", "assign pcie_xing_clear = ack;", "assign pcie_xing_clear = 1'b0;",
     "tb_egress", ["+TEST=joint_reset", "+READY=1", "+SEED=9"]),
    ("reset hold ignores ack", "reset_control.v", "~(request | ack_core)", "~request", "tb_reset", []),
    ("mbist expected value", "mbist_controller.v", "wire       step_expect = (element == 3'd2) | (element == 3'd4);",
     "wire       step_expect = (element == 3'd2);", "tb_mbist", []),
    ("mbist compare one cycle early", "mbist_controller.v", "      cmp_en_q <= compare1;",
     "      cmp_en_q <= bist_men_q & {MACROS{bist_ren_q}};", "tb_mbist", []),
    ("mbist ignores macro depth", "mbist_controller.v", "bist_men_q <= member & in_range;", "bist_men_q <= member;",
     "tb_mbist", []),
    ("mbist no lead", "mbist_controller.v", "            state <= STATE_LEAD;", "            state <= STATE_GROUP;",
     "tb_mbist", []),
    ("mbist down start", "mbist_controller.v", "address <= (element >= 3'd2) ? last_address : 9'd0;",
     "address <= (element >= 3'd3) ? last_address : 9'd0;", "tb_mbist", []),
]


def run(mutant):
    name, filename, old, new, bench, args = mutant
    work = os.path.join(OUT, name.replace(" ", "_"))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for f in RTL:
        shutil.copy(os.path.join(ROOT, "rtl", f), work)
    path = os.path.join(work, filename)
    text = open(path).read()
    if text.count(old) != 1:
        return "BROKEN", "original text found %d times" % text.count(old)
    open(path, "w").write(text.replace(old, new))
    sources = [os.path.join(SRAM, m) for m in MODELS] + [os.path.join(work, f) for f in RTL]
    binary = os.path.join(work, bench + ".vvp")
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", bench] + sources +
                           [os.path.join(ROOT, "tests", "unit", "egress", bench + ".sv")],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "BROKEN", build.stdout + build.stderr
    try:
        result = subprocess.run(["vvp", "-n", binary] + args, capture_output=True, text=True, timeout=1800)
        log = result.stdout
    except subprocess.TimeoutExpired:
        return "KILLED", "time-out"
    open(os.path.join(work, "sim.log"), "w").write(log)
    passed = any(line.startswith("PASS") for line in log.splitlines()) and "ERROR" not in log
    if passed:
        return "SURVIVED", ""
    first = [line for line in log.splitlines() if "ERROR" in line or line.startswith("FAIL")]
    return "KILLED", first[0] if first else "no PASS line"


def main():
    survivors = 0
    broken = 0
    chosen = [m for m in MUTANTS if not sys.argv[1:] or any(word in m[0] for word in sys.argv[1:])]
    for mutant in chosen:
        verdict, detail = run(mutant)
        print("%-8s %-40s %s" % (verdict, mutant[0], detail.strip()[:100]))
        sys.stdout.flush()
        survivors += verdict == "SURVIVED"
        broken += verdict == "BROKEN"
    print("mutants: %d, survived: %d, broken: %d" % (len(chosen), survivors, broken))
    return 1 if survivors or broken else 0


if __name__ == "__main__":
    sys.exit(main())
