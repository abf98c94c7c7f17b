#!/bin/bash
# Proof of a translation cache mutant

set -uo pipefail
bit=$1
out_dir=$2

# Work in the real folder, with the inputs one folder below, as the checker asks
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in"

fail() {
  echo "tcache_mutant: $1"
  echo "tcache_mutant: FAIL"
  exit 1
}

# Libraries of the slow corner
platform_libs=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=($platform_libs/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_SS_nldm_*.lib* $platform_libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
lib_args=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no library $lib"
  lib_args+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

# Write the mutated copy
python3 checks/mutate_tcache.py rtl/pbuf_tcache.sv "$work/pbuf_tcache_mutant.sv" --bit "$bit" \
  || fail "the mutated copy could not be written"

# Write a reference of each, and synthesize the mutant, since the checker takes a netlist as its second design
echo "tcache_mutant: references of the original and the mutant"
gatesyn ref --top pbuf_tcache -o "$work/in/original.v" rtl/pbuf_pkg.sv rtl/pbuf_tcache.sv > "$work/ref_original.log" 2>&1 \
  || fail "no reference of the original, see $work/ref_original.log"
gatesyn ref --top pbuf_tcache -o "$work/in/mutant.v" rtl/pbuf_pkg.sv "$work/pbuf_tcache_mutant.sv" \
  > "$work/ref_mutant.log" 2>&1 || fail "no reference of the mutant, see $work/ref_mutant.log"
echo "tcache_mutant: synthesis of the mutant"
gatesyn --top pbuf_tcache "${lib_args[@]}" --threads 4 --same-polarity --stages "$work/in/stages" \
  -o "$work/in/mutant_net.v" rtl/pbuf_pkg.sv "$work/pbuf_tcache_mutant.sv" > "$work/synth_mutant.log" 2>&1 \
  || fail "the mutant did not synthesize, see $work/synth_mutant.log"

# Write and run one job: name, golden, candidate, extra keys
# Mode reset lets the two designs hold their state in registers that do not pair up, and compares them at
# every output from the end of the reset on.
prove() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['$2', '$2.boxes']
  - ['$3', '$2.boxes']
verilog_design1_top: 'pbuf_tcache'
verilog_design2_top: 'pbuf_tcache'
liberty_files: [${lib_list%, }]
coarse_cells: true
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
clock: ['clk']
report_json: '$1.json'
log_file: '$1.log'
budget_wall_s: 600
threads: 4
$4
JOB
  echo "tcache_mutant: proving $3 against $2"
  (cd "$work" && eqcheck --config "$1.yaml") > "$work/$1.out" 2>&1
  local status=$?
  grep -h 'Verdict:' "$work/$1.out" | sed 's/^.*\] //'
  return $status
}

# Prove the netlist equal to the mutant it came from, then to the original
prove netlist in/mutant.v in/mutant_net.v "hints: ['in/stages']" || fail "the mutant's netlist differs from the mutant"
prove original in/original.v in/mutant_net.v "" || fail "the mutant differs from the original"
echo "tcache_mutant: bit $bit of the pointer increment changes no output of pbuf_tcache after reset"
echo "tcache_mutant: PASS"
