#!/bin/bash
# Equivalence of the last netlist with the RTL (eqcheck)
set -euo pipefail

# Arguments: work folder, netlist (Verilog or DEF), synthesis stages, RTL files
work=$1
netlist=$2
stages=$3
shift 3
rtl=("$@")

top=${TOP:-tarawera_ecr}
lanes=${LANES:-8}
threads=${THREADS:-8}
gatesyn=${GATESYN:-gatesyn}
laypnr=${LAYPNR:-laypnr}
eqcheck=${EQCHECK:-eqcheck}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
corner=slow_1p08V_125C
macros=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist)
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in "${macros[@]}"; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_$corner.lib")
done

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they are compared on neither side.
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
"$gatesyn" ref --top "$top" -G "LANES=$lanes" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# Netlist
# The layout's DEF needs the via rules of the flow's technology LEF. Fill
# and decap cells have no function and are left out.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
case "$netlist" in
  *.def)
    cat > "$work/in/write_netlist.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
$(for macro in "${macros[@]}"; do echo "read_lef $kit/sg13g2_sram/lef/$macro.lef"; done)
$(for lib in "${libs[@]}"; do echo "read_liberty $lib"; done)
read_def $(realpath "$netlist")
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $work/in/layout.v
EOF
    "$laypnr" -exit -no_init -no_splash "$work/in/write_netlist.tcl" > "$work/in/write_netlist.log" 2>&1
    source_netlist=$work/in/layout.v
    ;;
  *)
    source_netlist=$netlist
    ;;
esac
python3 - "$source_netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(rf"\bmodule\s+{top}\b", text).start()
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(";")
header = re.sub(r",?\s*\bscan_out\b", "", body[:header_end]).replace("(,", "(")
rest = re.sub(r"\boutput\b(\s*\[[^\]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", body[header_end:])
open(target, "w").write(text[:start] + header + rest + text[end:])
EOF

cp -r "$stages" "$work/in/stages"

# An x in the RTL may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
"$eqcheck" --config job.yaml
