#!/usr/bin/env bash
# ============================================================================
# sim.sh  Poppy run of a check bench with kit models
# ============================================================================

set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/sim.sh TOP FILE_LIST LOG [PLUSARG...]" >&2
  exit 2
fi

top=$1
file_list=$2
log=$3
shift 3

for file in "$file_list" $(cat "$file_list" 2>/dev/null); do
  if [ ! -f "$file" ]; then
    echo "sim: FAIL missing $file" >&2
    exit 1
  fi
done

# Kit models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "sim: FAIL missing kit model $file" >&2
    exit 1
  fi
done

if ! command -v poppy > /dev/null; then
  echo "sim: FAIL no poppy on PATH" >&2
  exit 1
fi

# Zero-delay run
# The cells' specify blocks are left out. Their zero-width hold checks fire
# on every edge without delays and would turn memory contents unknown.
mkdir -p "$(dirname "$log")"
timeout "${SIM_SECONDS:-1800}" poppy sim "${models[@]}" -f "$file_list" \
  --top "$top" --seed "${SIM_SEED:-1}" --threads "${THREADS:-4}" -nospecify "$@" > "$log" 2>&1
status=$?

if [ $status -eq 124 ]; then
  echo "sim: FAIL timed out after ${SIM_SECONDS:-1800} s, see $log" >&2
  exit 1
fi

grep -E '^[A-Z_]{3,} ' "$log" | tail -40
if [ $status -ne 0 ]; then
  echo "sim: FAIL exit $status, see $log" >&2
  tail -5 "$log" >&2
  exit 1
fi
if grep -qE '^[A-Z_]+ FAIL' "$log" || ! grep -qE '^[A-Z_]+ PASS' "$log"; then
  echo "sim: FAIL no pass line, see $log" >&2
  exit 1
fi
exit 0
