#!/usr/bin/env bash
# ============================================================================
# equiv.sh  eqcheck proof of a twfd netlist against the RTL
# ============================================================================
#
# tools/equiv.sh NETLIST STAGES RTL_LIST WORK [THREADS]
# Run from the repository root. Exits 0 only when eqcheck proves the netlist.

set -u

if [ $# -lt 4 ]; then
  echo "usage: tools/equiv.sh NETLIST STAGES RTL_LIST WORK [THREADS]" >&2
  exit 2
fi
netlist=$1
stages=$2
rtl_list=$3
threads=${5:-8}
budget=${EQUIV_BUDGET:-1100}

for path in "$netlist" "$stages" "$rtl_list"; do
  if [ ! -e "$path" ]; then
    echo "equiv: FAIL missing $path"
    exit 1
  fi
done

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with the inputs in in/.
work=$(realpath -m "$4")
stages=$(realpath "$stages")
rm -rf "$work"
mkdir -p "$work/in"

# ============================================================================
# Reference and netlist copy
# ============================================================================

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries=(
  "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram_kit/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram_kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# The RTL ties scan_out low, so it is left out of both sides.
mapfile -t sources < <(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$rtl_list")
if ! gatesyn ref --top twfd "${library_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    --remove-port scan_out "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "equiv: FAIL reference not written"
  exit 1
fi

if ! python3 scripts/drop_ports.py "$netlist" twfd "$work/in/net.v" scan_out; then
  echo "equiv: FAIL netlist copy not written"
  exit 1
fi

# ============================================================================
# Job
# ============================================================================

# Mode settled with golden_x dont_care. A paired job cannot pass while
# synthesis drops 252 unread register bits that the reference keeps, and
# golden_x free cannot pass while the RTL reads past the end of arrays.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: twfd
verilog_design2_top: twfd
liberty_files: [${library_list%, }]
mode:          settled
golden_x:      dont_care
coarse_cells:  true
clock:         [clk_core, clk_link]
control_rule:  off
constants:     {scan_en: 0, test_mode: 0}
hints:         ['$stages']
report_json:   eqcheck.json
log_file:      eqcheck.log
threads:       $threads
budget_wall_s: $budget
EOF

# ============================================================================
# Proof
# ============================================================================

start=$(date +%s)
cd "$work"
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

verdict=$(grep -h 'Verdict:' eqcheck.out | tail -1 | sed 's/.*Verdict: //')
if [ -z "$verdict" ]; then
  verdict="none (eqcheck exit $status)"
fi
echo "equiv: $verdict"
echo "equiv: $(basename "$netlist") in ${elapsed} s, exit $status"

report_verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", ""))' \
  eqcheck.json 2>/dev/null)
if [ "$status" -eq 0 ] && [ "$report_verdict" = "EQUIVALENT" ]; then
  echo "equiv: PASS"
  exit 0
fi
echo "equiv: FAIL"
if [ "$status" -eq 0 ]; then
  exit 1
fi
exit "$status"
