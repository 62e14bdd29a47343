#!/bin/sh
# Unknown-state check after reset
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/k2/synth/mdp_parser.v}
rtl=${RTL:-rtl}
simulate=${SIMULATE:-tools/simulate.sh}
seeds=${SEEDS:-1 2 3}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
work=${WORK:-build/xprop}
mkdir -p "$work"
failures=0

# Run the testbench on one file list, for every seed and once more with
# pl_valid and rec_ready unknown until the reset has taken effect
run_bench() {
    label=$1
    for run in $seeds late; do
        seed=$run
        plusargs=""
        if [ "$run" = late ]; then
            seed=1
            plusargs=+late_valid
        fi
        log=$work/$label.$run.log
        start=$(date +%s)
        "$simulate" "$work/$label.f" mdp_xprop_tb "$seed" $plusargs > "$log" 2>&1
        status=$?
        summary=$(grep -m 1 -o '[0-9]* core edges checked, [0-9]* records taken' "$log")
        echo "xprop: $label seed $seed${plusargs:+ $plusargs}: $(tail -n 1 "$log") ($summary, $(($(date +%s) - start)) s)"
        [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "XPROP PASS" ] || return 1
    done
}

# RTL
ls "$rtl"/*.sv model/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv tests/xprop/mdp_xprop_tb.sv > "$work/rtl.f"
if ! run_bench rtl; then
    grep -m 10 -E '^ERROR' "$work"/rtl.*.log
    failures=$((failures + 1))
fi

# Synthesized netlist with the kit's cell models
echo "xprop: netlist $netlist"
python3 scripts/vt_cell_models.py "$cells" "$work/netlist.cells.v" "$netlist" || failures=$((failures + 1))
{
    ls "$cells"/asap7sc7p5t_*.v
    echo "$cells/empty.v"
    echo "$work/netlist.cells.v"
    echo model/fakeram_256x64.sv
    echo "$netlist"
    echo tests/xprop/mdp_xprop_tb.sv
} > "$work/netlist.f"
if ! run_bench netlist; then
    grep -m 10 -E '^ERROR' "$work"/netlist.*.log
    failures=$((failures + 1))
fi

# Remove the reset of the skid buffer's valid bits in a copy of the RTL
rm -rf "$work/reset_removed"
mkdir -p "$work/reset_removed"
cp "$rtl"/*.sv "$work/reset_removed/"
sed -i '/if (rst) begin/{N;s/\n *skid_valid <= 2.b00;//}' "$work/reset_removed/mdp_record_aligner.sv"
if cmp -s "$rtl"/mdp_record_aligner.sv "$work/reset_removed/mdp_record_aligner.sv"; then
    echo "xprop: could not plant the fault"
    failures=$((failures + 1))
else
    ls "$work"/reset_removed/*.sv model/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv \
        tests/xprop/mdp_xprop_tb.sv > "$work/reset_removed.f"
    if seeds=1 run_bench reset_removed > "$work/reset_removed.txt"; then
        echo "xprop: bad input FAIL, the check passed it"
        failures=$((failures + 1))
    elif grep -q '^XPROP FAIL' "$work/reset_removed.1.log"; then
        cat "$work/reset_removed.txt"
        echo "xprop: bad input rejected: $(grep -m 1 -o 'xprop: rec_.*' "$work/reset_removed.1.log")"
    else
        echo "xprop: bad input did not run, see $work/reset_removed.1.log"
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -eq 0 ]; then
    echo "xprop check PASS"
else
    echo "xprop check FAIL"
    exit 1
fi
