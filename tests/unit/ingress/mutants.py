#!/usr/bin/env python3
"""Seeded faults in the ingress RTL; each must make a unit bench fail."""

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit_ingress", "mutants")

# name, bench, file, original text, faulty text
MUTANTS = [
    ("crc_rewind_step", "crc", "crc32p4.v",
     "back_q[1] ? ^(back_1 & REWIND_16)", "back_q[1] ? ^(back_1 & REWIND_8)"),
    ("crc_last_lane", "crc", "crc32p4.v",
     "(in_bytes[2:0] > lane)", "(in_bytes[2:0] >= lane)"),
    ("port_nine_cycles", "ingress", "ingress_port.v",
     "(since_first_q >= 4'd8)", "(since_first_q >= 4'd7)"),
    ("port_no_idle", "ingress", "ingress_port.v",
     "~refuse & ~accept_last &", "~refuse &"),
    ("port_refuse_ignored", "ingress", "ingress_port.v",
     "wire ready_next = ~refuse & ~accept_last &", "wire ready_next = ~accept_last &"),
    ("parser_vlan_runt", "ingress", "frame_parser.v",
     "(lanes < (vlan ? 4'd6 : 4'd2))", "(lanes < (vlan ? 4'd5 : 4'd2))"),
    ("parser_no_control_lookup", "ingress", "frame_parser.v",
     "control_match[i] = cu_waiting[i] &", "control_match[i] = 1'b0 &"),
    ("parser_control_oldest", "ingress", "frame_parser.v",
     "control_pick_by_age = control_by_age & ~control_newer;",
     "control_pick_by_age = control_by_age & ~(control_by_age - 8'd1);"),
    ("parser_no_flush", "ingress", "frame_parser.v",
     "wire flush_next = end_beat & (head_pending | body_pending);",
     "wire flush_next = end_beat & head_pending;"),
    ("parser_qinq", "ingress", "frame_parser.v",
     "tpid == 16'h88A8", "tpid == 16'h88A9"),
    ("parser_cut_late", "ingress", "frame_parser.v",
     "localparam [7:0] CUT_BEAT = 8'd190;", "localparam [7:0] CUT_BEAT = 8'd191;"),
    ("parser_over_rule", "ingress", "frame_parser.v",
     "(rest_q[3:0] > lanes)", "(rest_q[3:0] > lanes + 4'd1)"),
    ("parser_payload_mask", "ingress", "frame_parser.v",
     "(remain_q > i[11:0])", "(remain_q >= i[11:0])"),
    ("checker_no_state_forward", "ingress", "e2e_checker.v",
     "if (state_write && same_data && slot[F_STREAM +: 6] == state_addr) begin",
     "if (1'b0) begin"),
    ("checker_no_conf_forward", "ingress", "e2e_checker.v",
     "if (cw_take && same_data && slot[F_STREAM +: 6] == cw_stream) begin",
     "if (1'b0) begin"),
    ("checker_no_lookup", "ingress", "e2e_checker.v",
     "wire [63:0] conf_word = cu_hit ? cu_word", "wire [63:0] conf_word = 1'b0 ? cu_word"),
    ("checker_conf_read_over_forward", "ingress", "e2e_checker.v",
     "conf_wait2_q && at_read && !slot[F_CONF_FWD]", "conf_wait2_q && at_read"),
    ("checker_state_read_over_forward", "ingress", "e2e_checker.v",
     "state_wait2_q && at_read && !slot[F_STATE_FWD]", "state_wait2_q && at_read"),
    ("checker_forward_any_stream", "ingress", "e2e_checker.v",
     "if (cw_take && same_data && slot[F_STREAM +: 6] == cw_stream) begin",
     "if (cw_take && same_data) begin"),
    ("checker_runt_fields", "ingress", "e2e_checker.v",
     "fin_crc <= older_q[F_RUNT] ? 32'd0 : older_q[F_RX_CRC +: 32];", "fin_crc <= older_q[F_RX_CRC +: 32];"),
    ("checker_read_lost", "ingress", "e2e_checker.v",
     "state_pend_q <= read_want & write_now;", "state_pend_q <= 1'b0;"),
    ("checker_order_id_repeat", "ingress", "e2e_checker.v",
     "    if (id_bad) begin\n      tail_code = DATA_ID_ERROR;\n    end else if (repeat_seen) begin\n      tail_code = COUNTER_REPEAT;",
     "    if (repeat_seen) begin\n      tail_code = COUNTER_REPEAT;\n    end else if (id_bad) begin\n      tail_code = DATA_ID_ERROR;"),
    ("checker_order_length_crc", "ingress", "e2e_checker.v",
     "end else if (pre_length_bad_q) begin\n      code = pre_length_code_q;\n    end else if (crc_bad) begin\n      code = CRC_ERROR;",
     "end else if (crc_bad) begin\n      code = CRC_ERROR;\n    end else if (pre_length_bad_q) begin\n      code = pre_length_code_q;"),
    ("checker_tick_phase", "ingress", "e2e_checker.v",
     "localparam [9:0] TICK_LEAD = 10'd1020;", "localparam [9:0] TICK_LEAD = 10'd1021;"),
    ("checker_no_clear", "ingress", "e2e_checker.v",
     "(state_valid_q & ~(cu_clear_mask & {64{cu_clear}}))", "(state_valid_q)"),
    ("checker_timeout_equal", "ingress", "e2e_checker.v",
     "(elapsed_low_q > timeout)", "(elapsed_low_q >= timeout)"),
    ("checker_tick_high", "ingress", "e2e_checker.v",
     "wire        high_zero = borrow_q ? high_next_q : high_same_q;", "wire        high_zero = high_same_q;"),
    ("config_apply_late", "ingress", "config_unit.v",
     "wire        pass = check_q & pass_pre_q & window_ok & crc_ok & ~bad_q & ~overflow_q;",
     "reg pass_late;\n  always @(posedge clk) pass_late <= check_q & pass_pre_q & window_ok & crc_ok & ~bad_q & ~overflow_q;\n"
     "  wire        pass = pass_late;"),
    ("config_control_not_applied", "ingress", "config_unit.v",
     "cu_quota[8 * s +: 8] <= head_value[7:0];", "cu_quota[8 * s +: 8] <= cu_quota[8 * s +: 8];"),
    ("config_oldest_wins", "ingress", "config_unit.v",
     "newer[a] = |(by_age >> (a + 1));", "newer[a] = 1'b0;"),
    ("config_clear_control_only", "ingress", "config_unit.v",
     "if (record & ((target_q == TARGET_STREAM) | (target_q == TARGET_CONTROL))) begin",
     "if (record & (target_q == TARGET_CONTROL)) begin"),
    ("config_state_not_on_jump", "ingress", "config_unit.v",
     "update_pre_q <= update_pre_q & accept_ok;", "update_pre_q <= update_pre_q & window_ok;"),
    ("config_window", "ingress", "config_unit.v",
     "localparam [15:0] CONFIG_WINDOW = 16'd15;", "localparam [15:0] CONFIG_WINDOW = 16'd16;"),
    ("config_no_overflow", "ingress", "config_unit.v",
     "wire ring_full = (write_q[3] != read_q[3]) & (write_q[2:0] == read_q[2:0]);",
     "wire ring_full = 1'b0;"),
    ("config_register_index", "ingress", "config_unit.v",
     "((target_q == TARGET_REGISTER) & (index_q == 8'd0))", "(target_q == TARGET_REGISTER)"),
]


def main():
    only = sys.argv[1:]
    survivors = []
    for name, bench, filename, original, faulty in MUTANTS:
        if only and name not in only:
            continue
        work = os.path.join(BUILD, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(os.path.join(work, "rtl"))
        for source in os.listdir(os.path.join(ROOT, "rtl")):
            shutil.copy(os.path.join(ROOT, "rtl", source), os.path.join(work, "rtl"))
        path = os.path.join(work, "rtl", filename)
        with open(path) as f:
            text = f.read()
        if text.count(original) != 1:
            print("ERROR %s: original text found %d times" % (name, text.count(original)))
            survivors.append(name)
            continue
        with open(path, "w") as f:
            f.write(text.replace(original, faulty))
        run = subprocess.run(["bash", os.path.join(HERE, "run.sh"), bench],
                             env=dict(os.environ, RTL_DIR=os.path.join(work, "rtl"), OUT_DIR=work),
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        killed = run.returncode != 0 and "FAIL" in output
        first = next((line for line in output.splitlines() if "FAIL" in line), "")
        print("%-28s %s  %s" % (name, "killed" if killed else "SURVIVED", first[:100]))
        if not killed:
            survivors.append(name)
    if survivors:
        print("FAIL mutants: %d survived: %s" % (len(survivors), " ".join(survivors)))
        sys.exit(1)
    print("PASS mutants: all killed")


if __name__ == "__main__":
    main()
