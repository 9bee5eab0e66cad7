#!/bin/sh
# Equivalence of release 2.3's patch netlists with its RTL: tools/equiv_patch.sh FOLDER STAGES NETLIST..
set -eu

project=$(pwd)
folder=$(realpath -m "$1")
stages=$(realpath "$2")
shift 2
rm -rf "$folder"
mkdir -p "$folder/in"

lib=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
(cd "$project" && gatesyn ref --top ric_bypass_patch --lib "$lib" -o "$folder/in/reference.v" \
  --findings "$folder/in/reference.findings" $PATCH_RTL) > "$folder/reference.log" 2>&1 \
  || { echo "equiv: FAIL, no reference, see $folder/reference.log"; exit 1; }
cp -r "$stages" "$folder/in/stages"

# Registers pair one to one by name. With two clocks the pulse guard is off, so glitches and crossings
# are left to the sign-off checks.
write_job() {
  cat > "$folder/$1.yaml" <<EOF
input_paths:
  - ['in/reference.v']
  - ['in/$2']
verilog_design1_top: ric_bypass_patch
verilog_design2_top: ric_bypass_patch
liberty_files: ['$lib']
registers: paired
golden_x: free
coarse_cells: true
clock: [core_clk, pclk]
control_rule: off
report_json: $1.json
log_file: $1.log
budget_wall_s: 600
threads: $THREADS
EOF
}

# The synthesized netlist takes the stages as hints, and the netlists of the lists need none
jobs=""
first=1
for netlist in "$@"; do
  job=$(basename "$netlist" .v)
  cp "$netlist" "$folder/in/$job.v"
  write_job "$job" "$job.v"
  if [ "$first" -eq 1 ]; then echo "hints: ['in/stages']" >> "$folder/$job.yaml"; fi
  first=0
  jobs="$jobs $job"
done

# Only exit 0 passes
cd "$folder"
for job in $jobs; do
  status=0
  eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
  echo "equiv: $job: $(tail -1 $job.out)"
  if [ "$status" -eq 1 ]; then
    echo "equiv: FAIL, $job is not equivalent to the RTL, see $folder/$job.out"
    exit 1
  elif [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit $status on $job, with no answer, see $folder/$job.out"
    exit 1
  fi
done
echo "equiv: every patch netlist is equivalent to the patch's RTL"
