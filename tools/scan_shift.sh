#!/bin/bash
# Scan shift simulation in poppy
set -euo pipefail

usage="usage: tools/scan_shift.sh [--work DIR] [--seed N] amp_model [DESIGN CHAINS]
       tools/scan_shift.sh [--work DIR] [--seed N] mimetite [DESIGN CHAINS PARTITION_DESIGN PARTITION_CHAINS]

Shifts a random pattern through every scan chain of the level's stitched netlist,
with scan_en and test_mode high and both clocks at 40 ns, and checks that each
chain has the length that the chain reports give and passes every bit intact.
It also checks that every scan_out is 0, not unknown, straight after reset.

A DESIGN is a placed database (.odb), whose netlist laypnr writes first, or a
netlist (.v). CHAINS is the chain report that the stitcher wrote beside it. The
top needs the partition's design and report as well. Without files, the latest
database of each level in \$BUILD (default build) and its report are taken.

Cells are modelled from the typical Liberty, whose flops update like RTL
registers, because the PDK's primitive-based models are known to lose bits
behind a clock tree in some simulators."

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
work=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --work)
      work=${2:?$usage}
      shift 2
      ;;
    --seed)
      seed=${2:?$usage}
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
      break
      ;;
  esac
done
level=${1:?$usage}
shift
case $level in
  amp_model)
    levels=(amp_model)
    ;;
  mimetite)
    levels=(mimetite amp_model)
    ;;
  *)
    echo "$usage"
    exit 2
    ;;
esac

# Take the files given, or the flow's placed databases and chain reports
designs=()
reports=()
if [ $# -eq 0 ]; then
  for name in "${levels[@]}"; do
    results=$build/$name/results/ihp-sg13g2/$name/base
    for stage in 6_final 5_route 4_cts 3_place; do
      design=$results/$stage.odb
      if [ -f "$design" ]; then
        break
      fi
    done
    designs+=("$design")
    reports+=("$build/$name/reports/ihp-sg13g2/$name/base/scan_chains.rpt")
  done
elif [ $# -eq $((2 * ${#levels[@]})) ]; then
  while [ $# -gt 0 ]; do
    designs+=("$1")
    reports+=("$2")
    shift 2
  done
else
  echo "$usage"
  exit 2
fi
for file in "${designs[@]}" "${reports[@]}"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing $file"
    exit 2
  fi
done

work=${work:-$build/scan_shift/$level}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$liberty" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/tb/models/sg13g2_slgcp_1.v"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing $file"
    exit 2
  fi
done

# Write each netlist from its placed database
netlists=()
for index in "${!levels[@]}"; do
  name=${levels[$index]}
  design=${designs[$index]}
  case $design in
    *.odb)
      echo "== netlist of $name from $design"
      printf '%s\n' 'read_db $::env(NETLIST_DB)' 'write_verilog $::env(NETLIST_FILE)' > "$work/write_netlist.tcl"
      NETLIST_DB=$(realpath "$design") NETLIST_FILE=$work/$name.v \
        laypnr -exit -no_init "$work/write_netlist.tcl" > "$work/write_$name.log" 2>&1 \
        || { tail -20 "$work/write_$name.log"; exit 1; }
      netlists+=("$work/$name.v")
      ;;
    *.v)
      netlists+=("$(realpath "$design")")
      ;;
    *)
      echo "scan_shift: $design is neither a database (.odb) nor a netlist (.v)"
      exit 2
      ;;
  esac
done

# Expected lengths from the chain reports, held against the flops in the netlists
echo "== chain lengths"
plusargs=$(python3 - "${netlists[@]}" "${reports[@]}" <<'EOF'
import re, sys

count = (len(sys.argv) - 1) // 2
netlists = sys.argv[1:1 + count]
reports = sys.argv[1 + count:]

def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 6 and fields[0].isdigit() and fields[3].isdigit():
                chains[int(fields[0])] = (int(fields[2]), fields[5:])
    if not chains:
        sys.exit(f"no chains in {path}")
    return chains

def count_cells(path, pattern):
    expression = re.compile(r"^\s*" + pattern + r"\s")
    with open(path) as netlist:
        return sum(1 for line in netlist if expression.match(line))

own = read_report(reports[0])
partition = read_report(reports[1]) if count > 1 else {}
lengths = []
used = []
for chain in sorted(own):
    flops, segments = own[chain]
    length = flops
    for segment in segments:
        if "/" in segment:
            index = segment.rsplit("/", 1)[1]
            if int(index) not in partition:
                sys.exit(f"chain {chain}: {segment} is no chain of the partition")
            used.append(segment)
            length += partition[int(index)][0]
    lengths.append(length)
    print(f"chain {chain}: {length} flops ({' '.join(segments)})", file=sys.stderr)
if sorted(own) != list(range(len(own))):
    sys.exit("the chains are not numbered from 0 without gaps")

flops = count_cells(netlists[0], r"sg13g2_sdf\w+")
if count > 1:
    instances = count_cells(netlists[0], "amp_model")
    flops += instances * count_cells(netlists[1], r"sg13g2_sdf\w+")
    if len(used) != len(set(used)) or len(used) != instances * len(partition):
        sys.exit(f"partition chains are not each used once: {' '.join(sorted(used))}")
if sum(lengths) != flops:
    sys.exit(f"the chains hold {sum(lengths)} flops, the netlists {flops}")
print(f"{flops} scan flops, all on the chains", file=sys.stderr)
print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))
EOF
) || { echo "scan_shift: the chain reports do not match the netlists"; exit 1; }

# Model the cells from Liberty; the clock gate, which that leaves out, has a model of its own
echo "== cell models from $liberty"
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > /dev/null || { tail -20 "$work/cells.log"; exit 1; }

# List the sources: cells, SRAM models, netlists and bench
files=$work/files.f
printf '%s\n' "$work/cells.v" "$root/tb/models/sg13g2_slgcp_1.v" > "$files"
grep -ho '^ *RM_IHPSG13_[A-Za-z0-9_]*' "${netlists[@]}" | sort -u | sed "s|^ *|$sram_dir/|; s|$|.v|" >> "$files"
printf '%s\n' "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "${netlists[@]}" \
  "$root/tests/scan_shift_driver.sv" "$root/tests/scan_shift_${level}_tb.sv" >> "$files"

# Simulate in four states and keep the verdict
echo "== scan shift of $level"
start=$(date +%s)
set +e
poppy sim -f "$files" +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --seed "$seed" \
  --top "scan_shift_${level}_tb" $plusargs +seed="$seed" 2>&1 | tee "$work/run.log"
exit_code=${PIPESTATUS[0]}
set -e
echo "   $(( $(date +%s) - start )) s, exit code $exit_code, log in $work/run.log"
if [ "$exit_code" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/run.log"; then
  echo "SCAN SHIFT CHECK FAIL: $level"
  exit 1
fi
echo "SCAN SHIFT CHECK PASS: $level"
