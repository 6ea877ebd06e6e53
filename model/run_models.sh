#!/usr/bin/env bash
# Rumur runs of the release and checker models, then the bad inputs each must reject
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=$root/build/model/rumur
mkdir -p "$out"
rm -f "$out"/*.result

for tool in rumur cc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done

# derive NAME SOURCE [OLD NEW]...: SOURCE with each OLD replaced, into $out/NAME.m.
# Every OLD must occur exactly once.
derive() {
  local name=$1 source=$2
  shift 2
  python3 - "$root/$source" "$out/$name.m" "$@" <<'EOF'
import sys
source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit("run_models: %s: %d matches for %r" % (target, text.count(old), old))
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# verify NAME [RUMUR_OPTION]...: generate, compile and run $out/NAME.m, log in $out/NAME.log
verify() {
  local name=$1
  shift
  rumur --quiet "$@" --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  set +e
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  set -e
}

failures=0

# Models as written

derive release model/release.m
derive release_resets model/release.m "  RESETS: false;" "  RESETS: true;" "  PAGES: 4;" "  PAGES: 3;"
derive checker model/checker.m

for name in release release_resets checker; do
  verify "$name"
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "pass  $name: $(grep 'states, ' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
  else
    echo "FAIL  $name: exit $status, see $out/$name.log"
    failures=$((failures + 1))
  fi
done

# Bad inputs: each must end with its own error. They run in parallel, each on
# one thread so that the search order, and with it the first error, is always
# the same. A bad input without a result file counts as a failure.

# reject NAME EXPECTED [RUMUR_OPTION]...
reject() {
  local name=$1 expected=$2
  shift 2
  verify "$name" --threads 1 "$@"
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qF "$expected" "$out/$name.log"; then
    echo "pass  $name rejected: $expected" > "$out/$name.result"
  else
    echo "FAIL  $name: exit $status without '$expected', see $out/$name.log" > "$out/$name.result"
  fi
}

bad=()

# release model without resets
bad+=(no_reservation)
derive no_reservation model/release.m \
  "& free_pages() >= reserved_pages() + RESERVE" "& free_pages() >= 1"
reject no_reservation 'invariant "no page owned twice and none lost" failed' &

bad+=(page_part_lost)
derive page_part_lost model/release.m \
  "    page[p].part := entry[e].pages;" "    page[p].part := 0;"
reject page_part_lost "page owned twice" &

bad+=(wrong_page_freed)
derive wrong_page_freed model/release.m \
  "page[p].part = open.written - 2 then" "page[p].part = open.written - 1 then"
reject wrong_page_freed "page free for a page the frame does not hold" &

bad+=(verdict_before_last_beat)
derive verdict_before_last_beat model/release.m \
  "  return !core_in_reset() & verdicts_due > 0;" "  return !core_in_reset() & busy_entries() > 0;"
reject verdict_before_last_beat "verdict for a frame still being received" &

bad+=(verdict_counted_twice)
derive verdict_counted_twice model/release.m \
  "    verdicts_due := verdicts_due + 1;" "    verdicts_due := verdicts_due + 2;"
reject verdict_counted_twice "verdict without a frame" &

bad+=(younger_first)
derive younger_first model/release.m \
  "& entry[o].age < entry[e].age then return false; end;" "& entry[o].age > entry[e].age then return false; end;"
reject younger_first "frame overtakes an older frame of its stream" &

bad+=(uncommitted_piece)
derive uncommitted_piece model/release.m \
  "  return !pcie_in_reset() & pieces_seen > former.piece" "  return !pcie_in_reset() & pieces_seen + 1 > former.piece"
reject uncommitted_piece "frame does not start with a control word" &

bad+=(second_piece_uncommitted)
derive second_piece_uncommitted model/release.m \
  "    if i >= base & i < base + open.committed + 2 then" "    if i >= base & i < base + 2 then"
reject second_piece_uncommitted "former reads an uncommitted word" &

bad+=(second_piece_misplaced)
derive second_piece_misplaced model/release.m \
  "  at := frame_start + 2 * former.piece;" "  at := frame_start + former.piece;"
reject second_piece_misplaced "word of another frame" &

bad+=(open_words_uncounted)
derive open_words_uncounted model/release.m \
  "  if open.active then n := n + open.written; end;" ""
reject open_words_uncounted 'invariant "no crossing word owned twice" failed' &

bad+=(sent_count_jumps)
derive sent_count_jumps model/release.m \
  "  sent_unseen := sent_unseen + 1;" "  sent_unseen := 2;"
reject sent_count_jumps "sent count beyond the frames handed over" &

bad+=(frame_start_kept)
derive frame_start_kept model/release.m \
  "  frame_start := frame_start + former.size + 1;" ""
reject frame_start_kept "word freed while the former may still read it" &

bad+=(write_count_kept)
derive write_count_kept model/release.m \
  "      if fifo[i].stream = s then fifo[i].wc := fifo[i].wc - 1; end;" ""
reject write_count_kept "piece of a frame the host does not expect" &

bad+=(every_header_aborted)
derive every_header_aborted model/release.m \
  "    w.aborted := open.aborted;" "    w.aborted := true;"
reject every_header_aborted "ABORTED header without a core reset" &

bad+=(former_never_counts)
derive former_never_counts model/release.m \
  "  former.piece := former.piece + 1;" "  if last then former.piece := 0; else former.piece := former.piece + 1; end;"
reject former_never_counts 'liveness property "work drains" violated' --deadlock-detection off &

# release model with resets
resets=("  RESETS: false;" "  RESETS: true;" "  PAGES: 4;" "  PAGES: 3;")

bad+=(credit_before_drain)
derive credit_before_drain model/release.m "${resets[@]}" \
  "host[s].resync & outstanding[s] = 0;" "host[s].resync;"
reject credit_before_drain 'invariant "credit conserved" failed' &

# The same host with the credit check off, so that the slot check fires. The
# overwrite lies about forty steps deep, beyond a one-thread search in five
# minutes, so this one runs on every thread.
bad+=(overwrite_after_core_reset)
derive overwrite_after_core_reset model/release.m "${resets[@]}" \
  "host[s].resync & outstanding[s] = 0;" "host[s].resync;" \
  'invariant "credit conserved"' 'invariant "credit conserved" true |' \
  "  offset_t: -1..RING;" "  offset_t: -1..RING + 2;" \
  "    count: 1..RING;" "    count: 1..RING + 2;"
reject overwrite_after_core_reset "slot overwritten before the host read it" --threads 0 &

bad+=(credit_kept_in_core_reset)
derive credit_kept_in_core_reset model/release.m "${resets[@]}" \
  $'  clear_credit_fifo();\n  clear_hold();\n  if open.active then' "  if open.active then"
reject credit_kept_in_core_reset 'invariant "credit conserved" failed' &

bad+=(credit_lost_in_pcie_reset)
derive credit_lost_in_pcie_reset model/release.m "${resets[@]}" \
  "    host[hold.stream].pending := host[hold.stream].pending + hold.count;" ""
reject credit_lost_in_pcie_reset 'invariant "credit conserved" failed' &

bad+=(request_without_ack)
derive request_without_ack model/release.m "${resets[@]}" \
  'rule "core drops request" request & ack_seen & !core_pin ==>' 'rule "core drops request" request & !core_pin ==>'
reject request_without_ack "one side cleared the crossing alone" &

bad+=(no_aborted_completion)
derive no_aborted_completion model/release.m "${resets[@]}" \
  "  return !core_in_reset() & open.active & open.written < open.size + 1" \
  "  return !core_in_reset() & open.active & !open.aborted & open.written < open.size + 1"
reject no_aborted_completion 'invariant "progress while frames are in flight" failed' &

# checker model
bad+=(no_stall_after_config)
derive no_stall_after_config model/checker.m "       & !config_waiting();" ";"
reject no_stall_after_config "enable differs from the sequential meaning" &

bad+=(verdict_too_early)
derive verdict_too_early model/checker.m "  VERDICT_DELAY: 5;" "  VERDICT_DELAY: 1;"
reject verdict_too_early "read not back by the verdict" &

bad+=(no_forward_in_flight)
derive no_forward_in_flight model/checker.m "    r.forwarded := true;" ""
reject no_forward_in_flight "stale state" &

bad+=(no_forward_returned)
derive no_forward_returned model/checker.m "    r.data := value;" ""
reject no_forward_returned "stale state" &

bad+=(no_record_lookup)
derive no_record_lookup model/checker.m \
  "      if pending[i].stream = s then v := pending[i].value; end;" ""
reject no_record_lookup "stale configuration" &

bad+=(oldest_record_wins)
derive oldest_record_wins model/checker.m \
  "  for i := 0 to PENDING_DEPTH - 1 do" "  for i := PENDING_DEPTH - 1 to 0 by -1 do"
reject oldest_record_wins "stale configuration" &

bad+=(no_forward_config_write)
derive no_forward_config_write model/checker.m \
  "    forward_conf(pending[0].stream, pending[0].value);" ""
reject no_forward_config_write "stale configuration" &

bad+=(record_keeps_valid)
derive record_keeps_valid model/checker.m $'    valid[s] := false;\n    seq_conf[s]' "    seq_conf[s]"
reject record_keeps_valid 'invariant "flags and state words match the sequential meaning" failed' &

bad+=(record_written_wrong)
derive record_written_wrong model/checker.m \
  "    conf_sram[pending[0].stream] := pending[0].value;" "    conf_sram[pending[0].stream] := 0;"
reject record_written_wrong 'invariant "configuration words match once the records are written" failed' &

bad+=(records_held_through_config)
derive records_held_through_config model/checker.m \
  "  return pending_count > 0 & !config_waiting();" "  return pending_count > 0;"
reject records_held_through_config "configuration records overflow" &

bad+=(state_read_not_held)
derive state_read_not_held model/checker.m \
  $'        if state_write then\n          f.state.status := R_DELAYED;' \
  $'        if false then\n          f.state.status := R_DELAYED;'
reject state_read_not_held "state SRAM port used twice in a cycle" &

bad+=(config_write_not_held)
derive config_write_not_held model/checker.m \
  "  if pending_count > 0 & !hold & !(ev = EV_FIRST_DATA | ev = EV_ONLY_BEAT) then" \
  "  if pending_count > 0 & !hold then"
reject config_write_not_held "configuration SRAM port used twice in a cycle" &

wait

for name in "${bad[@]}"; do
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result"
    if grep -q "^FAIL" "$out/$name.result"; then
      failures=$((failures + 1))
    fi
  else
    echo "FAIL  $name: no result, see $out/$name.log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures failure(s)"
  exit 1
fi
echo "run_models: all models pass and every bad input is rejected"
