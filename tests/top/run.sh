#!/bin/sh
# Directed tests of the top level in Verilator: run.sh [tb_top_smoke|tb_top_table]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${1:-tb_top_smoke}
work=${BUILD_DIR:-$root/build/top_tests}/$bench
mkdir -p "$work"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$bench" -Mdir "$work" -j 4 \
  "$root/rtl/pre_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v pre_pkg) \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/top/$bench.sv" > "$work/build.log"
"$work/V$bench" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
