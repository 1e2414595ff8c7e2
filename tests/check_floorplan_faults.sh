#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_faults.sh
# The floorplan check passes the flow's database and fails planted faults
# ------------------------------------------------------------------------------

set -u
database=${1:-build/flow/place.odb}
work=${FLOW_BUILD:-build/flow}/faults
mkdir -p "$work"
passed=0
failed=0

check() {
    openroad -python -exit scripts/check_floorplan.py "$@" 2>&1
}

# expect NAME WANTED_STATUS TEXT DATABASE [SETTINGS]
expect() {
    local name=$1 wanted=$2 text=$3
    shift 3
    local output status
    output=$(check "$@")
    status=$?
    if [[ $status -eq $wanted ]] && grep -qF -- "$text" <<< "$output"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, wanted $wanted and \"$text\""
        grep -E "^(PASS|FAIL|     )" <<< "$output" | head -n 20
        failed=$((failed + 1))
    fi
}

# fault NAME TEXT: plant the fault, then expect the check to fail with TEXT
fault() {
    local name=$1 text=$2
    if ! FAULT=$name FAULT_INPUT=$database FAULT_OUTPUT=$work/$name.odb \
        openroad -no_init -exit tests/cases/plant_floorplan_fault.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the fault could not be planted"
        tail -n 3 "$work/$name.log"
        failed=$((failed + 1))
        return
    fi
    expect "$name" 1 "$text" "$work/$name.odb"
}

expect clean_database 0 "check_floorplan: 9 passed, 0 failed" "$database"

fault rotated_macro     "u_bb0.u_sram is R0, planned MX"
fault cell_in_notch     "lies in the notch or its keep-out"
fault pin_on_notch_edge "pin s_axis_tvalid lies in the notch"
fault pin_on_wrong_edge "is not on the south edge"
fault unplaced_cell     "instances are unplaced"
fault missing_taps      "has a stretch over"

sed 's/^set signal_layers .*/set signal_layers       {met1 met5}/' flow/settings.tcl > "$work/settings_met5.tcl"
expect met5_signals 1 "signal_layers reaches met5, above met4" "$database" "$work/settings_met5.tcl"

echo "check_floorplan_faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
