#!/usr/bin/env bash
# Unit benches of every RTL group
set -euo pipefail
cd "$(dirname "$0")/../.."

bash tests/unit/ingress/run.sh all
bash tests/unit/buffer/run.sh
bash tests/unit/egress/run.sh
