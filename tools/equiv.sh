#!/bin/bash
# Equivalence of a placed netlist with its RTL

set -euo pipefail

top=$1
synth_dir=$2
netlist=$3
out_dir=$4
threads=${THREADS:-4}

# Run in the real folder, with every input one folder below, since the checker refuses links and inputs
# in its own folder
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
        SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libraries+=("$lib_dir/asap7sc7p5t_$file")
    done
done
libraries+=("$lib_dir/fakeregfile_128x64.lib")

sources=(rtl/xbar_pkg.sv)
for file in rtl/*.sv; do
    [ "$file" = rtl/xbar_pkg.sv ] || sources+=("$file")
done
# List every clock input of the level
boxes=()
lanes=4
clocks="core_clk, 'core_clk_tx[0]', 'core_clk_tx[1]', 'core_clk_tx[2]', 'core_clk_tx[3]'"
if [ "$top" = fragaria_xbar ]; then
    boxes=(--blackbox xbar_port)
    lanes=32
    clocks="core_clk"
fi
for ((lane = 0; lane < lanes; lane++)); do
    clocks+=", 'rx_clk[$lane]'"
done
clocks+=", ring_clk, test_clk"

# Write the reference without scan_out, which the RTL ties low and the stitched netlist drives
echo "equiv: reference of $top"
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${boxes[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}"

# Copy the netlist with scan_out turned into an inner wire
echo "equiv: netlist $netlist without scan_out"
perl -0pe '
    s/^(module\s+\w+\s*\()([^;]*?)\);/$1 . join(",", grep { !m{^\s*scan_out\s*$} } split(m{,}, $2)) . ");"/mse;
    s/^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)/$1wire$2/m;
' "$netlist" > "$work/in/netlist.v"
if grep -Eq '^\s*output\s.*\bscan_out\b' "$work/in/netlist.v"; then
    echo "equiv: scan_out is still an output of the netlist copy" >&2
    exit 5
fi

# Copy the synthesis stages as hints
cp -r "$synth_dir/stages" "$work/in/stages"

# Write the job, with every clock of the partition and scan shift held off
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

echo "equiv: checking $top"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv: $top proved equal to its RTL" ;;
    1) echo "equiv: $top differs from its RTL, see $out_dir/equiv.log" ;;
    *) echo "equiv: no answer for $top (exit $status), see $out_dir/equiv.log" ;;
esac
exit $status
