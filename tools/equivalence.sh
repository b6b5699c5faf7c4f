#!/bin/sh
# ----------------------------------------------------------------------------
# equivalence.sh    eqcheck of an fme netlist against the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equivalence.sh RUN_DIR NETLIST STAGES_DIR SCAN RTL_FILES..
#   STAGES_DIR  synthesis stages that guide the search, or "-" for none
#   SCAN        1 for a netlist with stitched scan chains, else 0

set -eu

run_dir=$1
netlist=$2
stages=$3
scan=$4
shift 4

top=fme
kit=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref")
corner=slow_1p08V_125C
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib"
wall_seconds=${EQUIV_WALL_S:-3600}

# eqcheck refuses links and inputs in its own folder: work in the real
# folder, with every input one folder below it
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir/eqcheck.log" "$run_dir/report.json"
mkdir -p "$run_dir/in"

# Reference
lib_flags=$(printf -- '--lib %s ' $libs)
remove_flags=
if [ "$scan" = 1 ]; then
    remove_flags="--remove-port scan_out"
fi
status=0
gatesyn ref --top $top $lib_flags $remove_flags \
    -o "$run_dir/in/reference.v" --findings "$run_dir/in/reference.findings" "$@" \
    > "$run_dir/reference.log" 2>&1 || status=$?
if [ $status != 0 ]; then
    tail -5 "$run_dir/reference.log"
    exit $status
fi

# Netlist copy, without the scan outputs that the reference lacks too
if [ "$scan" = 1 ]; then
    awk '
        !done && /^module / { header = 1; text = "" }
        header {
            text = text $0 "\n"
            if ($0 ~ /\);/) {
                gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text)
                gsub(/scan_out[ \t\n]*,[ \t\n]*/, "", text)
                printf "%s", text
                header = 0
                done = 1
            }
            next
        }
        /^[ \t]*output[ \t]+\[[0-9]+:0\][ \t]+scan_out[ \t]*;/ { sub(/output/, "wire") }
        { print }
    ' "$netlist" > "$run_dir/in/netlist.v"
else
    cp "$netlist" "$run_dir/in/netlist.v"
fi

# An x that the RTL leaves, such as a read past the end of a vector, may take
# any value in the netlist. The findings name each one, and the run lists them.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/reference.findings"; then
    golden_x=dont_care
    echo "note: golden_x is dont_care for these findings of the reference:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/reference.findings" | sed 's/^/  /'
fi

hints=
if [ "$stages" != - ]; then
    cp -r "$stages" "$run_dir/in/stages"
    hints="hints: ['in/stages']"
fi

constants=
if [ "$scan" = 1 ]; then
    constants="constants: {scan_en: 0}"
fi

# Both clocks are listed. With two clocks the control rule must be off, so
# glitches and crossings are left to the crossing check of sign-off.
lib_list=$(printf "'%s', " $libs)
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
$constants
$hints
budget_wall_s: $wall_seconds
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof. No answer (2) fails like a difference.
cd "$run_dir"
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep 'Verdict' eqcheck.out || tail -5 eqcheck.out
exit $status
