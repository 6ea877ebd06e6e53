#!/usr/bin/env bash
# Unit benches of every RTL group, side by side
set -uo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/unit
bash tests/unit/ingress/run.sh all > build/unit/ingress.log 2>&1 &
ingress=$!
bash tests/unit/buffer/run.sh > build/unit/buffer.log 2>&1 &
buffer=$!
bash tests/unit/egress/run.sh > build/unit/egress.log 2>&1 &
egress=$!

status=0
for group in ingress buffer egress; do
  pid_name=$group
  if wait "${!pid_name}"; then
    echo "unit $group: pass"
  else
    echo "unit $group: FAIL, see build/unit/$group.log"
    tail -20 "build/unit/$group.log"
    status=1
  fi
done
exit $status
