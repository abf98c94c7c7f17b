#!/bin/bash
# RTL equivalence with an earlier release

set -uo pipefail
if [ $# -ne 6 ]; then
  echo "rtl_equiv: expected TOP GOLDEN_ROOT GOLDEN_DESIGN CANDIDATE_ROOT CANDIDATE_DESIGN FOLDER"
  exit 1
fi
top=$1
golden_root=$2
golden_design=$3
candidate_root=$4
candidate_design=$5
out_dir=$6

fail() {
  echo "rtl_equiv: $1"
  echo "rtl_equiv: $top FAIL"
  exit 1
}

# Work in the real folder, with the inputs one folder below, as the checker asks
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in"
scripts=$(realpath "$(dirname "$0")/../scripts")

# Libraries of the slow corner and the macros
platform_libs=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=($platform_libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
libs+=($platform_libs/fakeram_256x128.lib $platform_libs/fakeram7_256x32.lib)
lib_args=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no library $lib"
  lib_args+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

# Levels
# The top sees pbuf_sw as a black box and runs on both clocks. The control rule is off there, as in the
# netlist proof, because sign-off checks the APB crossing. The partition's SRAM clocks are gated in this tree
# and free in release 1.5, so only there are the macro clock gates moved into the chip enables.
box_args=()
clocks="'clk'"
control_rule=on
gated_macros=yes
if [ "$top" = jessamine_pbuf ]; then
  box_args=(--blackbox pbuf_sw)
  clocks="'clk', 'pclk'"
  control_rule=off
  gated_macros=no
fi

# Write a reference of each release
for side in golden candidate; do
  if [ $side = golden ]; then root=$golden_root; design=$golden_design; else root=$candidate_root; design=$candidate_design; fi
  [[ $design = /* ]] || design=$root/$design
  [ -f "$design" ] || fail "no design description $design"
  files=$(python3 "$scripts/design_files.py" "$design") || fail "unreadable design description $design"
  echo "rtl_equiv: reference of $top from $root ($side)"
  (cd "$root" && gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    --findings "$work/in/$side.findings" -o "$work/in/$side.v" $files) > "$work/ref_$side.log" 2>&1 \
    || fail "no reference of the $side, see $work/ref_$side.log"
done

# Hold the black boxes to the golden's pins
# The candidate then takes the golden's declarations, so that a box whose ports were only reordered still pairs.
box_pins() {
  awk '/^module/ { name = $2; sub(/\(.*/, "", name) } /^ *(input|output|inout)/ { print name, $0 }' "$1" | sort
}
diff <(box_pins "$work/in/golden.v.boxes") <(box_pins "$work/in/candidate.v.boxes") > "$work/box_pins.diff" \
  || fail "the pins of the black boxes differ, see $work/box_pins.diff"
cp "$work/in/golden.v.boxes" "$work/in/candidate.v.boxes"

# Allow the candidate no open value that the golden lacks
open_values() {
  grep -E '^(x|z|undriven) ' "$work/in/$1.findings" | sort -u
}
x_bits() {
  grep -oE "[0-9]+'[bh][0-9a-f_]*[xz][0-9a-fxz_]*" "$work/in/$1.v" | wc -l
}
new_open=$(comm -13 <(open_values golden) <(open_values candidate))
[ -z "$new_open" ] || fail "the candidate leaves values open that the golden does not: $new_open"
[ "$(x_bits candidate)" -le "$(x_bits golden)" ] \
  || fail "the candidate holds $(x_bits candidate) x constants against $(x_bits golden) in the golden"

# Lower both references to gate cells, since the checker takes a netlist as its second design
# Both pass the same word-level mapping, so that every flip-flop keeps its RTL name on either side. The
# candidate's x constants become 0, since the checker refuses them there. The golden keeps its own, and has to
# agree whatever value they take, so an x that can be seen still fails the proof.
for side in golden candidate; do
  echo "rtl_equiv: $side lowered to gates"
  {
    for lib in "${libs[@]}"; do
      echo "read_liberty -lib $lib"
    done
    echo "read_verilog -icells in/$side.v.boxes"
    echo "read_verilog -icells in/$side.v"
    echo "hierarchy -check -top $top"
    echo "techmap"
    [ $side = candidate ] && echo "setundef -zero"
    echo "opt_clean"
    echo "write_json $side.json"
  } > "$work/lower_$side.ys"
  (cd "$work" && yosys -q -l lower_$side.log -s lower_$side.ys) > /dev/null 2>&1 \
    || fail "lowering of the $side failed, see $work/lower_$side.log"
done

# Move each gated macro clock of either side into the chip enable
# Each macro then takes the free clock, and its ce_in is ANDed with ENA or SE of every gate on the way, which
# is exactly the set of cycles in which the gated macro sees an edge.
golden_netlist=golden
candidate_netlist=candidate
if [ $gated_macros = yes ]; then
  for side in golden candidate; do
    python3 "$scripts/gated_macro_clock.py" "$work/$side.json" "$work/${side}_macros.json" --top "$top" \
      --gate ICGx1_ASAP7_75t_R --macro fakeram_256x128:clk:ce_in --macro fakeram7_256x32:clk:ce_in \
      --summary "$work/macros_$side.txt" > "$work/macros_$side.log" 2>&1 \
      || fail "the $side's macro clocks could not be rewritten, see $work/macros_$side.log"
  done
  golden_netlist=golden_macros
  candidate_netlist=candidate_macros
fi

# Keep the golden's name where a candidate net has two
python3 "$scripts/prefer_golden_names.py" "$work/$golden_netlist.json" "$work/$candidate_netlist.json" \
  "$work/candidate_named.json" --top "$top" || fail "the candidate's names could not be sorted"

# Write both netlists
for pair in golden:$golden_netlist candidate:candidate_named; do
  side=${pair%%:*}
  {
    echo "read_json ${pair#*:}.json"
    echo "hierarchy -check -top $top"
    echo "write_verilog -noattr -noexpr in/${side}_gates.v"
  } > "$work/write_$side.ys"
  (cd "$work" && yosys -q -l write_$side.log -s write_$side.ys) > /dev/null 2>&1 \
    || fail "no $side netlist, see $work/write_$side.log"
  cp "$work/in/$side.v.boxes" "$work/in/${side}_gates.v.boxes"
done

# Prove register by register, with each clock gate as a cell of its own
# scan_en is held at 0, where every gate follows its functional enable alone.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden_gates.v', 'in/golden_gates.v.boxes']
  - ['in/candidate_gates.v', 'in/candidate_gates.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
clock_gates: as_cells
fine_cells: both
clock: [$clocks]
constants: {scan_en: 0}
control_rule: $control_rule
report_json: 'report.json'
log_file: 'check.log'
budget_wall_s: 300
threads: 8
JOB
echo "rtl_equiv: proving $top"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/check.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$work/check.out" | sed 's/^.*\] /rtl_equiv: /'

# Summarize the report, and fail on any verdict but a proof
python3 - "$work/report.json" "$status" "$seconds" <<'SUMMARY' | tee "$work/summary.txt"
import json
import sys

path, status, seconds = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    with open(path) as handle:
        report = json.load(handle)
    registers = report.get("registers") or {}
    counted = report.get("counted") or {}
    points = [design["compare_points"] for design in report["designs"]]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"rtl_equiv: no readable report: {error}")
    sys.exit(1)
print(f"rtl_equiv: verdict {report.get('verdict')}, exit {status}, {seconds} s")
print(f"rtl_equiv: registers paired {registers.get('paired')}, renamed {registers.get('renamed_count')}")
print(f"rtl_equiv: outputs compared {counted.get('outputs_compared')}, "
      f"macro and box pins compared {counted.get('box_pins_compared')}")
for difference in (report.get("comparison") or {}).get("differences", []):
    print(f"rtl_equiv: differs at {difference.get('golden')}")
for item in (report.get("diagnosis") or {}).get("failing", []):
    print(f"rtl_equiv: failing point {item.get('golden')}")
for assumption in report.get("assumes", []):
    print(f"rtl_equiv: assumes {assumption}")
if status != 0 or report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    sys.exit(1)

# Hold the pairing to names, with every register and point paired
unpaired = registers.get("unpaired") or [None, None]
problems = []
if registers.get("renamed_count") != 0:
    problems.append(f"{registers.get('renamed_count')} registers paired under another name")
for side, label in enumerate(("golden", "candidate")):
    if unpaired[side] != 0 or points[side]["one_sided"] != 0:
        problems.append(f"{label} registers or points without partner: "
                        f"{unpaired[side]} and {points[side]['one_sided']}")
for problem in problems:
    print(f"rtl_equiv: {problem}")
sys.exit(1 if problems else 0)
SUMMARY
summary_status=${PIPESTATUS[0]}

# List the macros and their clock gates on either side
if [ $gated_macros = yes ]; then
  for side in golden candidate; do
    sed "s/^/rtl_equiv: $side /" "$work/macros_$side.txt"
  done | tee -a "$work/summary.txt"
fi
[ "$summary_status" -eq 0 ] || fail "no proof, see $work/check.out"
touch "$work/proved"
echo "rtl_equiv: $top PASS"
