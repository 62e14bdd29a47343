#!/bin/sh
# Scan shift check
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/k2/5_cts.v}
chain_list=${2:-$(dirname "$netlist")/scan_chains.txt}
simulate=${SIMULATE:-tools/simulate.sh}
seed=${SEED:-1}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
work=${WORK:-build/scan}
mkdir -p "$work"
failures=0

# Count the flip-flops of each chain, without its lockup latches
awk '
  /^chain / { if (name != "") print name, flops, latches, count; name = $2; count = $3; flops = 0; latches = 0; next }
  $1 == "lockup" { latches++; next }
  NF > 0 { flops++ }
  END { if (name != "") print name, flops, latches, count }
' "$chain_list" > "$work/chains.txt"
lengths=""
while read -r chain flops latches count; do
    echo "scan: chain $chain has $flops flip-flops and $latches lockup latches"
    if [ "$flops" -ne "$count" ]; then
        echo "scan: chain $chain lists $count members in its header"
        failures=$((failures + 1))
    fi
    lengths="$lengths +chain$chain=$flops"
done < "$work/chains.txt"
if [ "$(wc -l < "$work/chains.txt")" -ne 16 ]; then
    echo "scan: $chain_list does not hold 16 chains"
    failures=$((failures + 1))
fi

# Run one netlist through the shift testbench
shift_netlist() {
    label=$1
    design=$2
    python3 scripts/vt_cell_models.py "$cells" "$work/$label.cells.v" "$design" > /dev/null || return 2
    {
        ls "$cells"/asap7sc7p5t_*.v
        echo "$cells/empty.v"
        echo "$work/$label.cells.v"
        echo model/fakeram_256x64.sv
        echo "$design"
        echo tests/scan/mdp_scan_tb.sv
    } > "$work/$label.f"
    start=$(date +%s)
    "$simulate" "$work/$label.f" mdp_scan_tb "$seed" $lengths > "$work/$label.log" 2>&1
    status=$?
    echo "scan: $label ran in $(($(date +%s) - start)) s"
    [ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/$label.log")" = "SCAN PASS" ]
}

# Netlist with the final chains
echo "scan: shifting through $netlist"
if shift_netlist chained "$netlist"; then
    grep -E '^scan: chain .* bits checked' "$work/chained.log"
    echo "scan: chained netlist PASS"
else
    grep -E '^(scan: chain .* bits checked|ERROR|SCAN)' "$work/chained.log" | head -n 40
    echo "scan: chained netlist FAIL, see $work/chained.log"
    failures=$((failures + 1))
fi

# Bad inputs must fail
for fault in swap cut; do
    python3 tests/scan/plant_fault.py "$netlist" "$chain_list" "$work/$fault.v" "$fault" || {
        echo "scan: could not plant the $fault fault"
        failures=$((failures + 1))
        continue
    }
    if shift_netlist "$fault" "$work/$fault.v"; then
        echo "scan: bad input $fault FAIL, the check passed it"
        failures=$((failures + 1))
    elif grep -q '^SCAN FAIL' "$work/$fault.log"; then
        echo "scan: bad input $fault rejected: $(grep -m 1 -o 'chain [0-9]* cycle.*' "$work/$fault.log")"
    else
        echo "scan: bad input $fault did not run, see $work/$fault.log"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -eq 0 ]; then
    echo "scan check PASS"
else
    echo "scan check FAIL"
    exit 1
fi
