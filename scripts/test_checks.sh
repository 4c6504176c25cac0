#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

good=build/flow/sdi_link/place.odb
out=build/flow/tests
mkdir -p "$out"
openroad="openroad -no_init -no_splash -threads 8 -exit"
status=0

# the unchanged database must pass the placement check
if ! LEVEL=sdi_link CHECK_DB=$good $openroad flow/common/check_place.tcl >"$out/good.log" 2>&1; then
    echo "ERROR the unchanged database fails check_place.tcl, see $out/good.log"
    status=1
fi

# case, check, text that the check must print
cases=(
    "place_unmatched.sdc flow/common/check_place.tcl constraints: [WARNING STA-0366] port 'buf_popped' not found"
    "place_unconstrained.tcl flow/common/check_place.tcl timing: unconstrained endpoints: buf_valid_copy"
    "place_macro_overlap.tcl flow/common/check_place.tcl overlap"
    "place_open_supply.tcl flow/common/check_place.tcl /VDD is not connected"
    "floorplan_flipped_macro.tcl scripts/check_floorplan.tcl stands in MX, the plan has R0"
    "floorplan_pin_side.tcl scripts/check_floorplan.tcl pins: buf_pop is on the south edge"
    "floorplan_layers.tcl scripts/check_floorplan.tcl layers: signals route on levels 2 to 6"
    "floorplan_outline.tcl scripts/check_floorplan.tcl outline: die is 1130"
    "place_chain_clock.tcl scripts/check_floorplan.tcl mixes clocks"
    "place_chain_end_sync.tcl scripts/check_floorplan.tcl ends on the synchronizer's first stage"
    "place_chain_enable.tcl scripts/check_floorplan.tcl does not take scan_en"
)

for entry in "${cases[@]}"; do
    read -r case check expected <<<"$entry"
    name=${case%.*}
    database=$good
    extra=""
    if [[ $case == *.tcl ]]; then
        database=$out/$name.odb
        cat >"$out/$name.apply.tcl" <<APPLY
set level sdi_link
source flow/common/setup.tcl
read_db $good
source tests/cases/$case
write_db $database
APPLY
        if ! $openroad "$out/$name.apply.tcl" >"$out/$name.apply.log" 2>&1; then
            echo "ERROR $case could not be applied, see $out/$name.apply.log"
            status=1
            continue
        fi
    else
        extra=tests/cases/$case
    fi
    EXTRA_SDC=$extra LEVEL=sdi_link CHECK_DB=$database $openroad "$check" >"$out/$name.log" 2>&1
    result=$?
    if [[ $result -ne 0 ]] && grep -qF -- "$expected" "$out/$name.log"; then
        echo "ok    $case fails $(basename "$check") as it must"
    else
        echo "ERROR $case did not fail $(basename "$check") with: $expected"
        status=1
    fi
done
exit $status
