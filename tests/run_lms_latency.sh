#!/bin/bash
# LMS latency test
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/lms_latency
depths=("$@")
if [ ${#depths[@]} -eq 0 ]; then
  depths=(2 3)
fi

# collect the partition's sources, less the shared package
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.endswith("mimetite_pkg.sv"):
        print(sys.argv[2] + "/" + name)
' "$root/designs/amp_model.json" "$root")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$root"/tb/models/*.v "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Run a test: simulate TOP OUTPUT_DIRECTORY FILE... prints what the test
# prints. tools/simulator.sh may replace this with the team's simulator.
simulate() {
  local top=$1 output=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module "$top" -Mdir "$output/obj" -o "$top" "$@" > "$output/build.log" 2>&1 \
    || { tail -40 "$output/build.log"; return 1; }
  "$output/obj/$top" +seed=1
}
simulator_script=${SIMULATOR_SCRIPT:-$root/tools/simulator.sh}
if [ -f "$simulator_script" ]; then
  source "$simulator_script"
fi

status=0
for depth in "${depths[@]}"; do
  echo "LMS latency at memory depth $depth"
  output=$work/depth$depth
  rm -rf "$output"
  mkdir -p "$output"

  # Set the depth in a copy of the package made for this test alone, so that
  # the partition and the model are built for it without a change to the RTL.
  sed "s/localparam int MEMORY_DEPTH = [0-9]*;/localparam int MEMORY_DEPTH = $depth;/" \
    "$root/rtl/common/mimetite_pkg.sv" > "$output/mimetite_pkg.sv"
  if ! grep -q "localparam int MEMORY_DEPTH = $depth;" "$output/mimetite_pkg.sv"; then
    echo "could not set MEMORY_DEPTH in the package copy"
    exit 1
  fi

  # run and keep the verdict
  simulate lms_latency_tb "$output" "$output/mimetite_pkg.sv" "$root/model/mimetite_model_pkg.sv" \
    "${rtl[@]}" "${models[@]}" "$root/tests/lms_latency_tb.sv" | tee "$output/run.log" || true
  if ! grep -q "^LMS LATENCY PASS" "$output/run.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "LMS latency test passed"
else
  echo "LMS latency test failed"
fi
exit $status
