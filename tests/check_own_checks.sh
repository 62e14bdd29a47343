#!/usr/bin/env bash
# Own checks on bad inputs
#
# Each project check must fail on an input that breaks its rule. The bad
# inputs are small files in tests/cases/ or copies of a built file with
# one deliberate fault.
set -u
cd "$(dirname "$0")/.."
placed_def=${1:?usage: tests/check_own_checks.sh PLACED_DEF}
spare_reach=${SPARE_REACH_UM:?SPARE_REACH_UM gives the reach of the spare groups in um}
work=build/tests
mkdir -p "$work"
failures=0

# Run a check on a bad input. It must fail, and where a pattern is given,
# on a FAIL line that matches it.
expect_failure_on() {
    local label=$1
    local pattern=$2
    shift 2
    echo "own checks: $label"
    if "$@" > "$work/$label.log" 2>&1; then
        echo "FAIL $label: the check passed a bad input"
        failures=$((failures + 1))
    elif [ -n "$pattern" ] && ! grep -q -E "^FAIL.*$pattern" "$work/$label.log"; then
        echo "FAIL $label: the check failed, but not on '$pattern'"
        grep -E '^FAIL' "$work/$label.log"
        failures=$((failures + 1))
    else
        echo "ok   $label: rejected ($(grep -m1 -E "^FAIL.*$pattern" "$work/$label.log" | cut -c1-140))"
    fi
}

expect_failure() {
    local label=$1
    shift
    expect_failure_on "$label" "" "$@"
}

plant_spare_fault() {
    local fault=$1
    if ! python3 tests/spares/plant_fault.py "$placed_def" "$work/$fault.def" "$fault"; then
        echo "FAIL $fault: could not plant the fault"
        failures=$((failures + 1))
        return 1
    fi
}

# Withdrawn SRAM shape in a netlist
expect_failure withdrawn_shape python3 scripts/check_withdrawn_shape.py tests/cases/withdrawn_shape_netlist.v

# Withdrawn SRAM shape as a cell of a layout
klayout_python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
"$klayout_python" -c "
import klayout.db as db
layout = db.Layout()
top = layout.create_cell('mdp_parser')
sram = layout.create_cell('fakeram_256x128')
top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
layout.write('$work/withdrawn_shape.gds')
"
expect_failure withdrawn_shape_gds "$klayout_python" scripts/check_withdrawn_shape.py "$work/withdrawn_shape.gds"

# Title underline shorter than its title
expect_failure short_title python3 scripts/check_rst.py tests/cases/short_title_underline.rst

# Rotated macro in the placed design
sed -E '0,/fakeram_256x64 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN/s//fakeram_256x64 + FIXED ( \1 \2 ) S/' \
    "$placed_def" > "$work/rotated_macro.def"
if cmp -s "$placed_def" "$work/rotated_macro.def"; then
    echo "FAIL rotated_macro: could not plant the fault"
    failures=$((failures + 1))
else
    expect_failure rotated_macro env CHECK_DEF="$work/rotated_macro.def" CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
        ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl
fi

# Routing layers above M7 in the flow settings
sed 's/-signal M2-M7/-signal M2-M8/' flow/floorplan.tcl > "$work/floorplan_m8.tcl"
expect_failure routing_layers env CHECK_DEF="$placed_def" CHECK_FLOW_SCRIPT="$work/floorplan_m8.tcl" \
    ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl

# Spare groups of the east quarter removed
if plant_spare_fault east_groups; then
    expect_failure_on spare_reach 'largest distance to a complete group' \
        python3 scripts/check_spares.py "$work/east_groups.def" flow/spare_cells.txt "$spare_reach"
    expect_failure_on spare_landing_reach 'landing cells within' \
        python3 scripts/check_spares.py "$work/east_groups.def" flow/spare_cells.txt 1000 \
        "${SPARE_LANDING_REACH_UM:?SPARE_LANDING_REACH_UM gives the reach at the landing registers}" flow/spare_landing.txt
fi

# Unknown distance metric
expect_failure_on spare_metric_unknown 'SPARE_METRIC' \
    env SPARE_METRIC=euclidean python3 scripts/check_spares.py "$placed_def" flow/spare_cells.txt "$spare_reach"

# Landing register within the reach in a straight line, beyond it in x plus
# y. The reach is fixed at 18 um, because the register is planted 17 um
# (straight) and 23 um (x plus y) from its group.
if plant_spare_fault landing_diagonal; then
    diagonal=(scripts/check_spares.py "$work/landing_diagonal.def" flow/spare_cells.txt 1000 18 "$work/landing_diagonal_landing.txt")
    echo "own checks: spare_landing_straight"
    if SPARE_METRIC=straight python3 "${diagonal[@]}" > "$work/spare_landing_straight.log" 2>&1; then
        echo "ok   spare_landing_straight: passed ($(grep -m1 'landing cells within' "$work/spare_landing_straight.log" | cut -c1-140))"
    else
        echo "FAIL spare_landing_straight: the planted register is not within 18 um in a straight line"
        grep -E '^FAIL' "$work/spare_landing_straight.log"
        failures=$((failures + 1))
    fi
    expect_failure_on spare_landing_manhattan 'landing cells within 18 um in x plus y' \
        env SPARE_METRIC=manhattan python3 "${diagonal[@]}"
fi

# Placed DEF cut short
head -c $(($(stat -c %s "$placed_def") / 2)) "$placed_def" > "$work/cut_short.def"
expect_failure_on spare_cut_short 'could not be read fully' \
    python3 scripts/check_spares.py "$work/cut_short.def" flow/spare_cells.txt "$spare_reach"

# Unused spare flip-flop on a chain, and a used one on none
if plant_spare_fault unused_on_chain; then
    expect_failure_on unused_spare_on_chain 'every unused spare flip-flop off the chains' \
        env CHECK_DEF="$work/unused_on_chain.def" CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
        ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl
fi
if plant_spare_fault used_off_chain; then
    expect_failure_on used_spare_off_chain 'every used spare flip-flop on a chain' \
        env CHECK_DEF="$work/used_off_chain.def" CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
        ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl
fi

if [ "$failures" -ne 0 ]; then
    echo "own checks: $failures bad inputs passed"
    exit 1
fi
echo "own checks: every bad input was rejected"
