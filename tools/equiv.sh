#!/bin/sh
# Equivalence of a layout's netlist with the RTL: tools/equiv.sh DATABASE FOLDER [TOP]
set -eu

database=$(realpath "$1")
project=$(pwd)
# The top is the design description's unless given
top=${3:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("top", "fenite_ric"))' "$project/$DESIGN_JSON")}
# eqcheck refuses paths through symbolic links and inputs in its own folder
folder=$(realpath -m "$2")
rm -rf "$folder"
mkdir -p "$folder/in"

macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist"
libs="$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
  libs="$libs $SRAM_DIR/lib/${macro}_slow_1p08V_125C.lib"
done

# Netlist of the layout
cat > "$folder/write_netlist.tcl" <<EOF
read_db $database
write_verilog $folder/in/layout_scan.v
EOF
$PNR "$folder/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1

# The chains' outputs exist only in the layout: the RTL and the synthesized netlist tie them low, so
# every design loses them
drop_scan_out() {
  sed -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
      -e "/^module $top\\b/,/);/{s/\\bscan_out, *//;s/, *scan_out *)/)/}" \
      "$1" > "$2"
  if grep -q 'output \[7:0\] scan_out' "$2" || sed -n "/^module $top\\b/,/);/p" "$2" | grep -q '\bscan_out\b'; then
    echo "equiv: scan_out is still a port of $2"
    exit 1
  fi
}
drop_scan_out "$folder/in/layout_scan.v" "$folder/in/layout.v"
drop_scan_out "$project/$SYNTH_DIR/$top.v" "$folder/in/synthesis.v"

# Reference from the RTL, and the synthesis stages as hints
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$project/$DESIGN_JSON")
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
(cd "$project" && gatesyn ref --top $top $lib_args --remove-port scan_out -o "$folder/in/reference.v" \
  --findings "$folder/in/reference.findings" $files) > "$folder/reference.log" 2>&1
cp -r "$project/$SYNTH_DIR/stages" "$folder/in/stages"

# The stages lead to the synthesized netlist, but the setup repair at placement rewrites gates after
# it. Against the layout's netlist the hints stop at their last step and leave sums and products to
# the full search, so we prove in two jobs on whole designs. The first takes the RTL against the
# synthesized netlist with the stages, and the second that netlist against the layout's. In mode
# replace each power-up of a candidate acts as one of its golden, so the two together prove the
# layout's netlist against the RTL.
lib_list=$(echo $libs | sed "s/ /', '/g")
boxes=""
if [ -f "$folder/in/reference.v.boxes" ]; then boxes=", 'in/reference.v.boxes'"; fi

# scan_en is held at 0, the functional mode. With two clocks the pulse guard is off, so glitches and
# crossings are left to the sign-off checks.
write_job() {
  cat > "$folder/$1.yaml" <<EOF
input_paths:
  - ['in/$2'$boxes]
  - ['in/$3'$boxes]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$lib_list']
mode: replace
golden_x: free
clock: [core_clk, pclk]
control_rule: off
constants: {scan_en: 0}
report_json: $1.json
log_file: $1.log
budget_wall_s: 3600
threads: $THREADS
EOF
}

# RTL against the synthesized netlist
write_job synthesis reference.v synthesis.v
echo "coarse_cells: true" >> "$folder/synthesis.yaml"
echo "hints: ['in/stages']" >> "$folder/synthesis.yaml"

# Synthesized netlist against the layout's
write_job layout synthesis.v layout.v

# Only exit 0 passes
cd "$folder"
for job in synthesis layout; do
  start=$(date +%s)
  status=0
  eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
  echo "equiv: $job job in $(( $(date +%s) - start )) s"
  tail -1 $job.out
  if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit $status, see $folder/$job.out"
    exit 1
  fi
done
echo "equiv: the layout's netlist is equivalent to the RTL"
