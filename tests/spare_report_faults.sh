#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# spare_report_faults.sh
# The spare report passes a database and fails planted faults
# ------------------------------------------------------------------------------

set -u
database=${1:-build/flow/place.odb}
reports=$(dirname "$database")/reports
build=${FLOW_BUILD:-build/flow}
mkdir -p "$build"
work=$(mktemp -d "$build/spare_faults.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# ==== Report run ==============================================================

# expect NAME WANTED_STATUS TEXT DATABASE
expect() {
    local name=$1 wanted=$2 text=$3 copy=$4
    local output status
    output=$(SPARE_DB=$copy SPARE_GROUPS=$reports/spare_groups.txt SPARE_CHAINS=$reports/scan_chains.txt \
             SPARE_REPORT=$work/$name.txt openroad -no_init -exit scripts/spare_report.tcl 2>&1)
    status=$?
    if [[ $status -eq $wanted ]] && grep -qF -- "$text" <<< "$output"; then
        echo "PASS $name: exit $status"
        grep -F -- "$text" <<< "$output" | head -n 1 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, wanted $wanted and \"$text\""
        grep -E "^(FAIL|spare_report:)" <<< "$output" | head -n 20
        failed=$((failed + 1))
    fi
}

expect clean_database 0 ", 0 failed" "$database"

# ==== Faulted copies ==========================================================

# The spare cells and tie nets are dont_touch, and odb refuses to connect a
# pin of a dont_touch cell (ODB-0370), so each edit releases the cell and
# net for the edit alone. The second copy is made after the first fault is
# undone, so that each copy holds one fault.
cat > "$work/plant.tcl" <<'EOF'
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { error "no $name in the database to fault" }
    return $object
}

proc released {objects body} {
    foreach object $objects { $object setDoNotTouch 0 }
    uplevel 1 $body
    foreach object $objects { $object setDoNotTouch 1 }
}

# Open input
set input_cell [find_object Inst spare_0_nand2_0]
set tie_net    [find_object Net spare_0_high]
set input_pin  [$input_cell findITerm B]
released [list $input_cell $tie_net] { $input_pin disconnect }
write_db $::env(FAULT_OUTPUT)/open_input.odb
released [list $input_cell $tie_net] { $input_pin connect $tie_net }

# Loaded output, joined to the first logic net with a driver and a load
set output_cell [find_object Inst spare_1_inv_0]
set load_net ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set directions [lmap iterm [$net getITerms] {$iterm getIoType}]
    if {"OUTPUT" in $directions && "INPUT" in $directions} {
        set load_net $net
        break
    }
}
if {$load_net eq ""} { error "no logic net with a driver and a load" }
released [list $output_cell] { [$output_cell findITerm Y] connect $load_net }
puts "spare_1_inv_0/Y joined to [$load_net getName]"
write_db $::env(FAULT_OUTPUT)/loaded_output.odb
EOF

if FAULT_INPUT=$database FAULT_OUTPUT=$work openroad -no_init -exit "$work/plant.tcl" > "$work/plant.log" 2>&1; then
    expect open_input    1 "spare_0_nand2_0/B is an untied input" "$work/open_input.odb"
    expect loaded_output 1 "spare_1_inv_0/Y is a loaded output"   "$work/loaded_output.odb"
else
    echo "FAIL faults: the faulted copies could not be made"
    tail -n 3 "$work/plant.log"
    failed=$((failed + 1))
fi

echo "spare_report_faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
