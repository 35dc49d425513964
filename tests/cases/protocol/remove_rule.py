#!/usr/bin/env python3
# ============================================================================
# remove_rule.py    RTL copy without the rule a scenario covers
# ============================================================================
"""Copy an RTL folder and take out the rule that one protocol scenario covers.

    remove_rule.py SCENARIO SOURCE_RTL DEST_RTL
    remove_rule.py --list

Every edit must match its file exactly once, so a rename in the RTL makes the
copy fail rather than leave the rule in place.
"""
import shutil
import sys
from pathlib import Path

# Scenario: (rule taken out, [(file under rtl/, text, replacement)])
EDITS = {
    "negative_diagonal_tag": (
        "empty-entry tag distinct from the tag of diagonals -8,191 to -1 (cleared entries get tag 1)",
        [("dispatch/alz_dispatch.sv",
          "tag: clearing ? '0 : done_tag",
          "tag: clearing ? 14'd1 : done_tag")]),
    "late_completion_newer_owner": (
        "completion writes the table only when no newer diagonal owns the entry",
        [("dispatch/alz_dispatch.sv",
          "&& merged_valid\n                       && !done_superseded;",
          "&& merged_valid;")]),
    "write_forward_stalled_seed": (
        "undecided seeds of the lane replayed after a completion write",
        [("dispatch/alz_dispatch.sv",
          "replay[lane] <= state_next == SELECT && done_lane == 1'(lane);",
          "replay[lane] <= 1'b0;")]),
    "ext_reset_stale_completion": (
        "completions of an older epoch dropped",
        [("dispatch/alz_dispatch.sv",
          "pending_current <= report.epoch == epoch && busy[report.unit]",
          "pending_current <= busy[report.unit]")]),
    "diagonal_alias_boundary": (
        "diagonal table of at least W + 8,191 entries (8,192 entries used)",
        [("dispatch/alz_diag_index.sv",
          "quotient_2 <= 14'((36'(block_1) * 36'(RECIPROCAL)) >> 21);",
          "quotient_2 <= 14'(block_1 >> 3);"),
         ("dispatch/alz_diag_index.sv",
          "assign residue = block_2 - (quotient_2[3:0] + {quotient_2[0], 3'b000});",
          "assign residue = {1'b0, block_2[2:0]};"),
         ("dispatch/alz_dispatch_pkg.sv",
          "return UPPER_W'({tag, 3'b000}) + UPPER_W'(tag) + UPPER_W'(index_high) - UPPER_W'(18);",
          "return UPPER_W'({tag, 3'b000}) + UPPER_W'(index_high) - UPPER_W'(18);")]),
    "early_drop_overtakes": (
        "early drop of a seed inside the published right end",
        [("dispatch/alz_dispatch.sv",
          "early            = found_hit[lane] && (inside_capture || inside_published);",
          "early            = found_hit[lane] && inside_capture;")]),
    "retention_full": (
        "no completion taken while the retention buffer is full",
        [("dispatch/alz_formatter.sv",
          "assign full = retain_full || frame_guard;",
          "assign full = frame_guard;")]),
    "abort_results_in_flight": (
        "ABORT drops the held results and clears the acknowledgement point",
        [("dispatch/alz_formatter.sv",
          "assign clear         = rst || start || abort_pass;",
          "assign clear         = rst || start;")]),
    "ack_after_resume": (
        "RESULT_ACK checked against the highest index sent, not the replay point",
        [("host/alz_host.sv",
          "ack_beyond <= arg > sent_high;",
          "ack_beyond <= arg > results_sent;")]),
    "bridge_clock_stops_in_reset": (
        "a clock stop after the RESET_N pulse only restarts the wait for a stable clock",
        [("top/alz_clocks.sv",
          "            watch_state           <= WATCH_WAIT;\n            bridge_device_reset_n <= 1'b1;",
          "            watch_state           <= WATCH_RUN;\n            bridge_device_reset_n <= 1'b1;")]),
    "bridge_reset_pulse": (
        "BRIDGE_RESET pulses RESET_N before it holds the bridge domain",
        [("top/alz_clocks.sv",
          "            bridge_device_reset_n <= 1'b0;\n            bridge_hold           <= 1'b1;",
          "            bridge_device_reset_n <= request_osc[3];\n            bridge_hold           <= 1'b1;")]),
    "chunk_restart_offset0": (
        "an accepted offset-0 header clears the committed count first",
        [("host/alz_host.sv",
          "p_state    <= chunk_admit && chunk_restart ? P_CLEAR",
          "p_state    <= 1'b0 ? P_CLEAR")]),
    "chunk_write_scanned_buffer": (
        "BUSY for a chunk write to the buffer being scanned",
        [("host/alz_host.sv",
          "chunk_on_active <= pass_running && active_buffer == arg[31];",
          "chunk_on_active <= 1'b0;")]),
    "chunk_write_stale_offset": (
        "OFFSET for a chunk write whose offset is not the committed count",
        [("host/alz_host.sv",
          "chunk_in_order  <= chunk_offset == committed[arg[31]] || chunk_offset == '0;",
          "chunk_in_order  <= 1'b1;")]),
    "host_dies_mid_frame": (
        "a frame whose check fails has no effect",
        [("host/alz_host.sv",
          "check_good <= in_word == check_expected;",
          "check_good <= 1'b1;")]),
    "restart_stale_report": (
        "STOP_REPORT echoes the nonce of its STATUS",
        [("host/alz_host.sv",
          "t_arg    <= arg;",
          "t_arg    <= command.status ? '0 : arg;")]),
    "resume_after_done": (
        "RESUME in DONE answered with ACK and a replay",
        [("host/alz_host.sv",
          "pass_state == S_IDLE || pass_state == S_ABORTED ? E_NOT_FROZEN",
          "pass_state == S_IDLE || pass_state == S_ABORTED || pass_state == S_DONE ? E_NOT_FROZEN")]),
    "sdram_reset_confirm_in_flight": (
        "a chunk-write commit stops waiting for its confirmation when the SDRAM domain resets",
        [("host/alz_host.sv",
          "        P_MARK_WAIT:\n          if (commit_valid || sdram_in_reset) begin",
          "        P_MARK_WAIT:\n          if (commit_valid) begin")]),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (rule, _) in sorted(EDITS.items()):
            print(f"{name:32} {rule}")
        return 0
    if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
        print(__doc__.strip())
        return 2
    name, source, dest = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if dest.exists():
        shutil.rmtree(dest)
    shutil.copytree(source, dest)
    rule, edits = EDITS[name]
    for file, text, replacement in edits:
        path = dest / file
        body = path.read_text()
        count = body.count(text)
        if count != 1:
            print(f"{name}: {file} holds the text {count} times, expected once")
            return 1
        path.write_text(body.replace(text, replacement))
    print(f"{name}: {dest} without: {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
