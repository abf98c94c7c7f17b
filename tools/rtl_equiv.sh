#!/bin/bash
# RTL equivalence with an earlier release

set -uo pipefail
top=$1
golden_root=$2
golden_design=$3
candidate_root=$4
candidate_design=$5
out_dir=$6
shift 6

fail() {
  echo "rtl_equiv: $1"
  echo "rtl_equiv: $top FAIL"
  exit 1
}

# Options
# --copies names the list of register copies that the candidate may add. --gates cells pairs the clock gates
# as cells, for a golden that has them all, and --gates enables takes them as load enables.
copies=
gates=enables
while [ $# -gt 0 ]; do
  case $1 in
    --copies) copies=${2:-}; shift 2 ;;
    --gates) gates=${2:-}; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
case $gates in
  enables|cells) ;;
  *) fail "--gates takes enables or cells, not '$gates'" ;;
esac

# Work in the real folder, with the inputs one folder below, as the checker asks
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in"
scripts=$(realpath "$(dirname "$0")/../scripts")
if [ -n "$copies" ]; then
  [ -f "$copies" ] || fail "no list of register copies $copies"
  copies=$(realpath "$copies")
fi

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
# netlist proof, because sign-off checks the APB crossing.
box_args=()
clocks="'clk'"
control_rule=on
if [ "$top" = jessamine_pbuf ]; then
  box_args=(--blackbox pbuf_sw)
  clocks="'clk', 'pclk'"
  control_rule=off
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

# Hold the black boxes to release 1.1's pins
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

# Take each register copy of the candidate as its original
# The copy must have exactly the original's clock, data and every other input net, bit by bit, so it holds
# the original's value from the first edge that loads both. Its loads then read the original, and eqcheck
# pairs the registers one to one as before.
candidate_netlist=candidate.json
if [ -n "$copies" ]; then
  echo "rtl_equiv: register copies of the candidate from $copies"
  python3 "$scripts/merge_register_copies.py" "$work/candidate.json" "$work/candidate_merged.json" --top "$top" \
    --copies "$copies" --summary "$work/copies.txt" > "$work/copies.log" 2>&1
  status=$?
  sed 's/^\(merge_register_copies: \)\?/rtl_equiv: /' "$work/copies.log"
  [ $status -eq 0 ] || fail "the register copies do not hold their originals' values, see $work/copies.log"
  candidate_netlist=candidate_merged.json
fi

# Keep the golden's name where a candidate net has two
python3 "$scripts/prefer_golden_names.py" "$work/golden.json" "$work/$candidate_netlist" \
  "$work/candidate_named.json" --top "$top" || fail "the candidate's names could not be sorted"

# Move each macro clock gate into the chip enable, where gates are taken as enables
# Both sides are rewritten alike. A golden without gates, such as release 1.1, is left as it is.
netlists="golden:golden candidate:candidate_named"
if [ $gates = enables ]; then
  for pair in $netlists; do
    side=${pair%%:*}
    python3 "$scripts/gated_macro_clock.py" "$work/${pair#*:}.json" "$work/${side}_macros.json" --top "$top" \
      --gate ICGx1_ASAP7_75t_R --macro fakeram_256x128:clk:ce_in --macro fakeram7_256x32:clk:ce_in \
      --summary "$work/macros_$side.txt" > "$work/macros_$side.log" 2>&1 \
      || fail "the macro clocks of the $side could not be rewritten, see $work/macros_$side.log"
    echo "rtl_equiv: $side $(tail -n 1 "$work/macros_$side.txt")"
  done
  netlists="golden:golden_macros candidate:candidate_macros"
fi

# Write both netlists
for pair in $netlists; do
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

# Prove register by register, with each clock gate as a cell of its own or as the load enable of its flip-flops
# The gate's latch holds the enable of the cycle that ends at the rising edge, so a flip-flop on its output
# loads exactly where one on the free clock with that enable would. scan_en is held at 0, where every gate
# follows its functional enable alone.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden_gates.v', 'in/golden_gates.v.boxes']
  - ['in/candidate_gates.v', 'in/candidate_gates.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
clock_gates: as_$gates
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
python3 - "$work/report.json" "$status" "$seconds" "$gates" <<'SUMMARY' | tee "$work/summary.txt"
import json
import sys

path, status, seconds, gates = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
try:
    with open(path) as handle:
        report = json.load(handle)
    registers = report.get("registers") or {}
    counted = report.get("counted") or {}
    opened = report.get("opened_count") or [0, 0]
    points = [design["compare_points"] for design in report["designs"]]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"rtl_equiv: no readable report: {error}")
    sys.exit(1)
print(f"rtl_equiv: verdict {report.get('verdict')}, exit {status}, {seconds} s")
if gates == "cells":
    gate_note = "clock gates paired as cells"
else:
    gate_note = f"clock gates taken as enables {opened[0]} and {opened[1]}"
print(f"rtl_equiv: registers paired {registers.get('paired')}, renamed {registers.get('renamed_count')}, {gate_note}")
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

# Hold the pairing to names, and let only clock gates go unpaired
unpaired = registers.get("unpaired") or [None, None]
problems = []
if registers.get("renamed_count") != 0:
    problems.append(f"{registers.get('renamed_count')} registers paired under another name")
for side, label in enumerate(("golden", "candidate")):
    if unpaired[side] != opened[side] or points[side]["one_sided"] != opened[side]:
        problems.append(f"{label} registers or points without partner that are not clock gates: "
                        f"{unpaired[side]} and {points[side]['one_sided']} against {opened[side]}")
for problem in problems:
    print(f"rtl_equiv: {problem}")
sys.exit(1 if problems else 0)
SUMMARY
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "no proof, see $work/check.out"
[ $gates = cells ] || sed 's/^/rtl_equiv: /' "$work/macros_candidate.txt"
touch "$work/proved"
echo "rtl_equiv: $top PASS"
