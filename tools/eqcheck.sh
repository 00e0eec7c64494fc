#!/usr/bin/env bash
# =============================================================================
# eqcheck.sh : eqcheck of a layout netlist against the RTL
# =============================================================================
set -euo pipefail

netlist=$1
lanes=$3
threads=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bank_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
rtl_dir=${EQCHECK_RTL:-rtl}
synth_dir=${EQCHECK_SYNTH:-build/synth}
rtl=("$rtl_dir/sfdec_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v "^$rtl_dir/sfdec_pkg.sv\$"))

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top sfdec --lib "$cell_lib" --lib "$bank_lib" -G LANES="$lanes" --threads "$threads" \
  --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${rtl[@]}"

# Netlist copy with the scan outputs turned into wires. The spare cells stay
# in: their inputs are tied and their outputs open, so they add registers and
# gates that reach no compared point.
spare_prefix=$(sed -n 's/^set spare_prefix *\([^ ]*\).*/\1/p' flow/settings.tcl)
[ -n "$spare_prefix" ] || { echo "eqcheck.sh: flow/settings.tcl sets no spare_prefix"; exit 2; }
python3 - "$netlist" "$work/net/net.v" "$spare_prefix" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
spares = re.findall(r"^\s*(sg13g2_\w+)\s+\\?" + re.escape(sys.argv[3]) + r"\S*\s*\(", text, re.M)
flops = sum(1 for master in spares if re.match(r"sg13g2_s?df", master))
print(f"eqcheck.sh: {len(spares)} spare cells ({sys.argv[3]}*) in the netlist, {flops} of them flip-flops")
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body)
if "scan_out" in head or "output" in body and re.search(r"output\s+(\[[^\]]*\]\s*)?scan_out", body):
    sys.exit("eqcheck.sh: could not take scan_out off the netlist")
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

# Hints of the synthesis run, with the keys that their first lines ask for
# (the inferred clock gates need clock_gates: as_enables)
hints=""
if [ -d "$synth_dir/hints" ]; then
  cp -r "$synth_dir/hints" "$work/hints"
  hints="hints: ['hints']"
  keys=$(sed -n 's/^# the job needs //p' "$work/hints/hints.lec")
  [ -n "$keys" ] && hints="$hints
$keys"
elif [ -d "$synth_dir/stages" ]; then
  cp -r "$synth_dir/stages" "$work/stages"
  hints="hints: ['stages']"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'sfdec'
verilog_design2_top: 'sfdec'
liberty_files: ['$cell_lib', '$bank_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: 900
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
JOB

cd "$work"
eqcheck --config job.yaml
