#!/bin/bash
# Four-state reset check in poppy
set -euo pipefail

usage="usage: tools/four_state.sh [--netlist LIST] [--known-data] [LEVEL ...]

Runs the four-state reset bench of each LEVEL (default: amp_model mimetite) on
its RTL. With --netlist, the one LEVEL given runs on the netlist files that LIST
names instead (for the top, the partition's netlist too), with the PDK's cell
models and no specify blocks. Paths in LIST are absolute or relative to the
repository root. With --known-data, the bench holds its data inputs at zero
when idle instead of unknown."

root=$(cd "$(dirname "$0")/.." && pwd)

netlist_list=
known_data=0
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      netlist_list=$(realpath "${2:?$usage}")
      shift 2
      ;;
    --known-data)
      known_data=1
      shift
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    -*)
      echo "$usage"
      exit 2
      ;;
    *)
      levels+=("$1")
      shift
      ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  levels=(amp_model mimetite)
fi
if [ -n "$netlist_list" ] && [ ${#levels[@]} -ne 1 ]; then
  echo "four_state: --netlist needs exactly one level"
  exit 2
fi
cd "$root"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "four_state: missing $file"
    exit 2
  fi
done

status=0
for level in "${levels[@]}"; do
  description=designs/$level.json
  bench=tests/four_state_${level}_tb.sv
  if [ ! -f "$description" ] || [ ! -f "$bench" ]; then
    echo "four_state: no design description or bench for $level"
    exit 2
  fi

  if [ -n "$netlist_list" ]; then
    view=netlist
  else
    view=rtl
  fi
  work=build/four_state/$level-$view
  if [ $known_data -eq 1 ]; then
    work=$work-known-data
  fi
  rm -rf "$work"
  mkdir -p "$work"
  files=$work/files.f

  # design: the RTL with the models of the cells it instantiates, or the netlist with the PDK's cells
  if [ "$view" = rtl ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$description" > "$files"
    ls tb/models/*.v >> "$files"
  else
    grep -v '^\s*\(#\|//\|$\)' "$netlist_list" > "$files"
    printf '%s\n' "$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v" >> "$files"
  fi

  # SRAM models of the level, used in place
  python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["macros"]:
    if name.startswith("RM_IHPSG13_"):
        print(sys.argv[2] + "/" + name + ".v")
' "$description" "$sram_dir" >> "$files"
  printf '%s\n' "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$bench" >> "$files"

  # Take the SRAM models' untimed view, because zero-delay logic changes their
  # pins at the clock edge and would trip their hold checks.
  options=(+define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --seed 1)
  if [ "$view" = netlist ]; then
    options+=(-nospecify)
  fi
  if [ $known_data -eq 1 ]; then
    options+=(+known_data)
  fi

  # simulate and keep the verdict
  echo "== four-state check of $level ($view)"
  start=$(date +%s.%N)
  set +e
  poppy sim -f "$files" "${options[@]}" --top "four_state_${level}_tb" 2>&1 | tee "$work/run.log"
  exit_code=${PIPESTATUS[0]}
  set -e
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  echo "   $seconds s, exit code $exit_code, log in $work/run.log"
  if [ "$exit_code" -ne 0 ] || ! grep -q "^FOUR-STATE PASS: $level\$" "$work/run.log" \
     || grep -q "^FOUR-STATE FAIL" "$work/run.log"; then
    echo "four_state: $level ($view) FAILED"
    status=1
  else
    echo "four_state: $level ($view) passed"
  fi
done

if [ $status -eq 0 ]; then
  echo "FOUR-STATE CHECK PASS"
else
  echo "FOUR-STATE CHECK FAIL"
fi
exit $status
