#!/bin/sh
# Build the testbench in Verilator and run every run of design.json's bench list
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}
rtl=${RTL:-$root/rtl}
period=${PERIOD_NS:-0.909}
cd "$root"

# Build
mkdir -p "$build"
echo "building in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module mdp_parser_tb -Mdir "$build/obj" -j 4 \
  model/mdp_ref_pkg.sv model/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv \
  "$rtl"/*.sv tb/mdp_parser_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 "%Error" "$build/build.log"
  exit 1
}

# Runs
failed=0
start=$(date +%s.%N)
for run in "+test=workload" "+test=trains" "+test=long" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" \
           "+test=config" "+test=errors" "+test=stalls" "+test=review" "+test=loss" "+test=resets"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  "$build/obj/Vmdp_parser_tb" $run +period_ns=$period > "$build/$name.log" 2>&1 || true
  verdict=$(tail -n 1 "$build/$name.log" | grep -q "^- " && grep "BENCH" "$build/$name.log" | tail -n 1 || tail -n 1 "$build/$name.log")
  figures=$(grep "^FIGURE" "$build/$name.log" | sed 's/^FIGURE //' | tr '\n' ' ')
  echo "$name: $verdict $figures"
  echo "$verdict" | grep -q "BENCH PASS" || failed=1
done
echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"
exit $failed
