#!/bin/sh
# Build the testbench in Verilator and run the bench runs
#
# tb/run_bench.sh           every run of the bench list
# tb/run_bench.sh long      the mass refusal run, with the white-box counter preset
# tb/run_bench.sh k3        end-of-session runs on a build with STARTS_PER_BEAT = 3
# tb/run_bench.sh crossing  time resets, with a check on the time capture register
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}
rtl=${RTL:-$root/rtl}
period=${PERIOD_NS:-0.909}
mode=${1:-list}
cd "$root"

case "$mode" in
  list)
    top=mdp_parser_tb
    extra=
    obj=$build/obj
    ;;
  long)
    top=mdp_parser_preset_tb
    extra=tb/mdp_parser_preset_tb.sv
    obj=$build/obj-long
    ;;
  k3)
    top=mdp_parser_tb
    extra=+define+MDP_STARTS_PER_BEAT=3
    obj=$build/obj-k3
    ;;
  crossing)
    top=mdp_parser_crossing_tb
    extra=tb/mdp_parser_crossing_tb.sv
    obj=$build/obj-crossing
    ;;
  *)
    echo "usage: $0 [long | k3 | crossing]"
    exit 2
    ;;
esac

# Build
mkdir -p "$build"
echo "building $top in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module $top -Mdir "$obj" -j 4 \
  model/mdp_ref_pkg.sv model/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv \
  "$rtl"/*.sv tb/mdp_parser_tb.sv $extra > "$build/build-$mode.log" 2>&1 || {
  grep -m 20 "%Error" "$build/build-$mode.log"
  exit 1
}

# Runs
case "$mode" in
  long)
    set -- "+test=refusals"
    ;;
  k3)
    set -- "+test=session-end" "+test=eos"
    ;;
  crossing)
    set -- "+test=crossing"
    ;;
  *)
    set -- "+test=workload" "+test=trains" "+test=long" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" \
           "+test=config+boundary" "+test=errors+eos" "+test=stalls" "+test=review" "+test=loss" "+test=resets"
    ;;
esac
failed=0
summary=$build/latency-$mode.txt
: > "$summary"
start=$(date +%s.%N)
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/ /g; s/ /,/g')
  run_start=$(date +%s.%N)
  "$obj/V$top" $run +period_ns=$period > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  verdict=$(tail -n 1 "$build/$name.log" | grep -q "^- " && grep "BENCH" "$build/$name.log" | tail -n 1 || tail -n 1 "$build/$name.log")
  figures=$(grep "^FIGURE" "$build/$name.log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%s: %s (%.1f s) %s\n" "$name" "$verdict" "$seconds" "$figures"
  grep "^no-backlog latency" "$build/$name.log" | sed "s/^/$name: /" >> "$summary"
  echo "$verdict" | grep -q "BENCH PASS" || failed=1
done
echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"

# Worst no-backlog latency over the runs
worst=$(sed -n 's/.*: no-backlog latency: worst \([0-9]*\) cycles.*/\1/p' "$summary" | sort -n | tail -n 1)
records=$(sed -n 's/.*: no-backlog latency: worst [0-9]* cycles over \([0-9]*\) records/\1/p' "$summary" | paste -sd+ - | bc)
if [ -n "$worst" ]; then
  echo "worst beat-to-record latency without backlog: $worst cycles, over $records records without backlog"
  grep ": no-backlog latency $worst in " "$summary" | sed 's/: no-backlog latency [0-9]* in / /' | awk '
    { run = $1; shown[run]++ }
    shown[run] <= 3 { print "  reached in " $0 }
    shown[run] == 4 { more[run] = 1 }
    END { for (run in more) print "  reached in " shown[run] - 3 " more phases of " run }'
else
  echo "worst beat-to-record latency without backlog: no run reported it"
  failed=1
fi
exit $failed
