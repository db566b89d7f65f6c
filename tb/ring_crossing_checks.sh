#!/bin/bash
# Ring crossing checks on the benches
set -euo pipefail

usage="usage: tb/ring_crossing_checks.sh [--simulator verilator|project] [LEVEL ...]

Runs every bench run of each LEVEL (default: amp_model mimetite), as its design
description lists them, with the properties of tb/ring_crossing_checks.sv bound
to every ring node. Verilator builds the bench as the sign-off does, and
the project's simulator runs it through tools/simulator.sh. Both run unless
--simulator names one. A run passes when it prints BENCH PASS, its simulator
reports no error, and every ring node of the level reports its checks. Output
goes to \$BUILD/ring_crossing (default build)."

root=$(cd "$(dirname "$0")/.." && pwd)
simulators=(verilator project)
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --simulator)
      simulators=("${2:?$usage}")
      shift 2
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
build=${BUILD:-build}
case $build in
  /*) ;;
  *) build=$root/$build ;;
esac
work_root=$build/ring_crossing
sram_dir=${PDK_ROOT:?set PDK_ROOT to the kit folder}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
checks=$root/tb/ring_crossing_checks.sv

# ring nodes of each level: the partition's own, and at the top the head and four partitions
declare -A node_count=([amp_model]=1 [mimetite]=5)

# Verilator with the sign-off's bench options
verilator_build() {
  local top=$1 output=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j 4 --top-module "$top" -Mdir "$output/obj" -o "$top" \
    "$@" > "$output/build.log" 2>&1 || { tail -40 "$output/build.log"; return 1; }
}

# the project's simulator
if [ -f "$root/tools/simulator.sh" ]; then
  source "$root/tools/simulator.sh"
fi

# Judge one run's log: exit code, bench verdict, simulator errors, one report per ring node
judge() {
  local log=$1 exit_code=$2 nodes=$3 reports
  reports=$(grep -c "^ring crossing checks: " "$log" || true)
  if [ "$exit_code" -ne 0 ]; then
    echo "exit code $exit_code"
  elif ! grep -q "^BENCH PASS$" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "no BENCH PASS"
  elif grep -q "Assertion failed\|%Error\|^ERROR" "$log"; then
    echo "simulator error"
  elif [ "$reports" -ne "$nodes" ]; then
    echo "$reports of $nodes ring nodes reported their checks"
  fi
}

status=0
for level in "${levels[@]}"; do
  description=$root/designs/$level.json
  if [ ! -f "$description" ] || [ -z "${node_count[$level]:-}" ]; then
    echo "ring_crossing_checks: unknown level $level"
    exit 2
  fi

  # sources: the design, its cell and SRAM models, the crossing checks and the bench
  mapfile -t files < <(python3 -c '
import glob, json, sys
root, sram_dir, checks = sys.argv[2:5]
description = json.load(open(sys.argv[1]))
files = [root + "/" + name for name in description["files"]]
files += sorted(glob.glob(root + "/tb/models/*.v"))
files += [sram_dir + "/" + name + ".v" for name in description["macros"] if name.startswith("RM_IHPSG13_")]
files += [sram_dir + "/RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram_dir + "/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
bench = [root + "/" + name for name in description["bench"]["files"] if root + "/" + name != checks]
print("\n".join(files + bench[:-1] + [checks] + bench[-1:]))
' "$description" "$root" "$sram_dir" "$checks")
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$description")
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description")
  mapfile -t runs < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))
' "$description")

  for simulator in "${simulators[@]}"; do
    output=$work_root/$level/$simulator
    rm -rf "$output"
    mkdir -p "$output"
    echo "== ring crossing checks of $level in $simulator, ${#runs[@]} runs"

    # build once for every run
    case $simulator in
      verilator)
        if ! verilator_build "$top" "$output" "${files[@]}"; then
          echo "ring_crossing_checks: $level does not build"
          status=1
          continue
        fi
        ;;
      project)
        if ! declare -F simulate > /dev/null; then
          echo "ring_crossing_checks: no tools/simulator.sh"
          status=1
          continue
        fi
        ;;
      *)
        echo "$usage"
        exit 2
        ;;
    esac

    failed=0
    for run in "${runs[@]}"; do
      name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
      log=$output/$name.log
      read -r -a plusargs <<< "$run"
      set +e
      if [ "$simulator" = verilator ]; then
        "$output/obj/$top" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
      else
        simulate "$top" "$output" +define+FUNCTIONAL "${files[@]}" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
      fi
      exit_code=$?
      set -e
      fault=$(judge "$log" "$exit_code" "${node_count[$level]}")
      if [ -n "$fault" ]; then
        echo "   $name FAILED: $fault, log in $log"
        grep -m 3 "Assertion failed\|^ERROR\|%Error" "$log" | sed 's/^/      /' || true
        failed=$((failed + 1))
      else
        echo "   $name passed"
      fi
    done

    # every node must have taken commands and answers somewhere in the runs
    idle=$(cat "$output"/*.log | sed -n 's/^ring crossing checks: \(.*\): \([0-9]*\) commands and \([0-9]*\) answers taken$/\1 \2 \3/p' \
      | awk '{ commands[$1] += $2; answers[$1] += $3 } END { for (node in commands) if (commands[node] == 0 || answers[node] == 0) print node }')
    if [ -n "$idle" ]; then
      echo "   no transfer checked at: $idle"
      failed=$((failed + 1))
    fi
    if [ $failed -ne 0 ]; then
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "RING CROSSING CHECKS PASS"
else
  echo "RING CROSSING CHECKS FAIL"
fi
exit $status
