# Shared settings of the netlist simulations, sourced by the run scripts

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
netsim=tests/netsim
# make signoff runs these beside the sign-off run, which slows them: in r22
# the broken-chain shift ran out of 900 s at shift 2,828 of 2,920
timeout_seconds=${NETSIM_TIMEOUT:-2400}

fail() {
  echo "$name: $*"
  echo "$result FAIL"
  exit 1
}

need_file() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

need_tool() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
}

# Kit models of the macros that a netlist instantiates
macro_models() {
  local netlist=$1
  local macros
  macros=$(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | awk '{print $1}' | sort -u) || true
  [ -n "$macros" ] || fail "no SRAM macro in $netlist"
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in $macros; do
    echo "$srams/$macro.v"
  done
}

# Icarus compile: a non-zero status or an error line stops the run
compile() {
  local log=$1
  shift
  iverilog -g2012 -DFUNCTIONAL "$@" > "$log" 2>&1 || fail "iverilog failed, see $log"
  if grep -E ': error|error\(s\)' "$log" > /dev/null; then
    fail "iverilog reported errors, see $log"
  fi

  # The kit's specify blocks give one known message per cell, which is harmless
  # because the simulation ignores timing. Any other one stops the run.
  if grep 'sorry:' "$log" | grep -v 'ifnone with an edge-sensitive path' > /dev/null; then
    fail "iverilog cannot model part of the input, see $log"
  fi
}

# Icarus run under the watchdog of the wall clock
simulate() {
  local log=$1
  shift
  local status=0
  timeout "$timeout_seconds" vvp -n "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    fail "vvp ran out of its $timeout_seconds s, see $log"
  elif [ "$status" -ne 0 ]; then
    fail "vvp exited with status $status, see $log"
  elif grep -E '^(ERROR|VVP error)|: error' "$log" > /dev/null; then
    fail "vvp reported errors, see $log"
  fi
}
