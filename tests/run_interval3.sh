#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# MAC_UNITS = 10 gives a set interval of 3 cycles in the design and in the bench
export CASE_ROOT=tests/cases_interval3
export DEFINES="+define+BFC_MAC_UNITS=10 ${DEFINES:-}"
export BUILD_DIR=${BUILD_DIR:-build/tb_interval3}
exec tb/run.sh "$@"
