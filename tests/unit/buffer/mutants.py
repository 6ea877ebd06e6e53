#!/usr/bin/env python3
"""Hand-made mutants of the buffer and release units against the unit testbench.

Each mutant replaces one exact string in a copy of one RTL file. The mutant is
killed when at least one of its tests reports FAIL. A mutant whose string is not
found exactly once, or whose build fails, counts as a failure of this script.
"""

import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "unit_buffer" / "mutants"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"

UNITS = ["release_scoreboard.v", "buffer_manager.v", "packet_buffer.v", "egress_reader.v"]
SUPPORT = ["sram_512x64.v", "sram_512x32.v", "clock_gate.v"]
KIT_FILES = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]

MUTANTS = [
    ("head of stream ignored", "release_scoreboard.v",
     "& (entry_ahead[6*i +: 6] == 6'd0)", "& 1'b1", ["order", "random"]),
    ("credit ignored", "release_scoreboard.v",
     "entry_valid[i] & entry_ready[i] & entry_credit[i]", "entry_valid[i] & entry_ready[i]", ["order"]),
    ("verdict ignored", "release_scoreboard.v",
     "entry_valid[i] & entry_ready[i] & entry_credit[i]", "entry_valid[i] & entry_credit[i]", ["random"]),
    ("uncovered page limit below 58", "release_scoreboard.v",
     "(uncovered_pages <= UNCOVERED_PAGES_MAX)", "(uncovered_pages < UNCOVERED_PAGES_MAX)", ["share"]),
    ("uncovered entry limit at half", "release_scoreboard.v",
     "({uncovered_frames, 1'b0} < ENTRIES_7)", "({uncovered_frames, 1'b0} <= ENTRIES_7)", ["share"]),
    ("pool limit above six", "release_scoreboard.v",
     "avail_pages >= RESERVE", "avail_pages > RESERVE", ["pages"]),
    ("quota reached admitted", "release_scoreboard.v",
     "pages_st < st_quota", "pages_st <= st_quota", ["quota"]),
    ("covered at equal credit", "release_scoreboard.v",
     "{2'b00, frames_st} < credit_st", "{2'b00, frames_st} <= credit_st", ["share"]),
    ("youngest first", "release_scoreboard.v",
     "assign oldest[i] = eligible_q[i] & ~|(eligible_q & older_than_i);",
     "assign oldest[i] = eligible_q[i] & ~|(eligible_q & ~older_than_i & ~(1 << i));", ["age"]),
    ("grant debit lost on a return", "release_scoreboard.v",
     "+ {1'b0, cred_count} - {8'd0, cr_is_gr}", "+ {1'b0, cred_count}", ["credit"]),
    ("credit wraps", "release_scoreboard.v",
     "credit_sum[8] ? 8'hff : credit_sum[7:0]", "credit_sum[7:0]", ["credit"]),
    ("page return dropped", "release_scoreboard.v",
     "held_return <= 3'd6 - frm_last_pages;", "held_return <= 3'd0;", ["pages"]),
    ("descriptor at 128 + 2p", "buffer_manager.v",
     "9'd128 + {1'b0, stored_page, 1'b0} + {2'b00, stored_page}", "9'd128 + {1'b0, stored_page, 1'b0}",
     ["random"]),
    ("no bank striping", "buffer_manager.v",
     "wr_bank <= beat_page[2:0] + beat_index[2:0];", "wr_bank <= beat_index[2:0];", ["random"]),
    ("page count rounded up", "buffer_manager.v",
     "stored_beats[7:5] + {2'd0, stored_beats[4:0] != 5'd0}", "stored_beats[7:5] + 3'd1", ["pages"]),
    ("link write not first", "buffer_manager.v",
     "wire       desc_go = desc_ready & ~link_write_valid;", "wire       desc_go = desc_ready;",
     ["late"]),
    ("write beats a read", "packet_buffer.v",
     "wire       write_now = ~read_here & (held | write_here);",
     "wire       write_now = held | write_here;", ["conflict"]),
    ("write buffer slots swapped", "packet_buffer.v",
     "wire [63:0] held_data = head ? slot1_data : slot0_data;",
     "wire [63:0] held_data = head ? slot0_data : slot1_data;", ["conflict"]),
    ("last lanes always eight", "egress_reader.v",
     "? {1'b0, load_length[2:0]} : 4'd8", "? 4'd8 : 4'd8", ["random"]),
    ("page freed at its first read", "egress_reader.v",
     "page_free_valid <= issue & (page_end | beat_final);",
     "page_free_valid <= issue & ((read_beat[4:0] == 5'd0) | beat_final);", ["random", "conflict"]),
    ("queue room ignored", "egress_reader.v",
     "localparam CAPACITY = 3'd5;", "localparam CAPACITY = 3'd7;", ["random"]),
    ("third read of one bank in a row", "egress_reader.v",
     "wire        issue = busy & room & ~bank_third &", "wire        issue = busy & room &", ["triple"]),
    ("extra beats sent", "egress_reader.v",
     "wire        arrive = beat_valid[2] & ~beat_drop[2];", "wire        arrive = beat_valid[2];",
     ["extra"]),
]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def main():
    if not (KIT / KIT_FILES[0]).is_file():
        sys.exit("PDK_ROOT does not hold the kit SRAM models")
    OUT.mkdir(parents=True, exist_ok=True)
    survivors = 0
    broken = 0
    for index, (name, unit, original, mutated, tests) in enumerate(MUTANTS):
        folder = OUT / f"m{index:02d}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        text = (ROOT / "rtl" / unit).read_text()
        if text.count(original) != 1:
            print(f"m{index:02d} {name}: BROKEN (string found {text.count(original)} times)")
            broken += 1
            continue
        (folder / unit).write_text(text.replace(original, mutated))
        sources = [str(ROOT / "tests/unit/buffer/tb_buffer.v")]
        sources += [str(folder / unit) if u == unit else str(ROOT / "rtl" / u) for u in UNITS]
        sources += [str(ROOT / "rtl" / s) for s in SUPPORT]
        sources += [str(KIT / k) for k in KIT_FILES]
        binary = folder / "tb"
        if run(["iverilog", "-g2005", "-DFUNCTIONAL", "-o", str(binary)] + sources, folder / "build.log"):
            print(f"m{index:02d} {name}: BROKEN (build failed)")
            broken += 1
            continue
        killed_by = []
        for test in tests:
            log = folder / f"{test}.log"
            try:
                with open(log, "w") as handle:
                    subprocess.run(["vvp", "-n", str(binary), f"+test={test}"], stdout=handle,
                                   stderr=subprocess.STDOUT, cwd=ROOT, timeout=900)
            except subprocess.TimeoutExpired:
                killed_by.append(f"{test} (time-out)")
                continue
            result = [line for line in log.read_text().splitlines() if line.startswith("RESULT")]
            if not result or "PASS" not in result[-1]:
                killed_by.append(test)
        if killed_by:
            print(f"m{index:02d} {name}: killed by {', '.join(killed_by)}")
        else:
            print(f"m{index:02d} {name}: SURVIVED {', '.join(tests)}")
            survivors += 1
    print(f"{len(MUTANTS) - survivors - broken} killed, {survivors} survived, {broken} broken")
    sys.exit(1 if survivors or broken else 0)


if __name__ == "__main__":
    main()
