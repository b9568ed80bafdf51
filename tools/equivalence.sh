#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
file_list=$2
stages=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
threads=${THREADS:-8}

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
work=$(realpath -m "${EQUIV_WORK:-build/ascan/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"

# views of the flow's platform where it has them, as in the layout
libs=(--lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
lib_list="'$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in 2P_512x32 2P_256x32 1P_64x64 1P_512x64; do
  lib=$platform/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  [ -f "$lib" ] || lib=$kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  libs+=(--lib "$lib")
  lib_list="$lib_list, '$lib'"
done

# reference from the RTL, scan outputs removed
echo "equivalence: writing the reference"
mapfile -t rtl < "$file_list"
gatesyn ref --top ascan "${libs[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# netlist copy with the scan outputs turned into wires
echo "equivalence: copying $netlist without scan outputs"
sed -e 's/^\(\s*\)output \[9:0\] scan_out;/\1wire [9:0] scan_out;/' \
    -e 's/^\(\s*\)scan_in,$/\1scan_in);/' \
    -e '/^\s*scan_out);$/d' "$netlist" > "$work/in/net.v"
grep -q 'wire \[9:0\] scan_out;' "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ascan'
verilog_design2_top: 'ascan'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'cam_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {cam_rst_n: 0, core_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence: running the checker in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status; only 0 is a pass)"
  exit 1
fi
echo "equivalence: PASS"
