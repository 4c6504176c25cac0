#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
repo=$PWD
out=${FLOORPLAN_TOP_OUT:-build/floorplan_top}
openroad="openroad -no_init -no_splash -threads 4 -exit"
status=0

# scratch tree
# the top's setup reads the partition's views from build/flow/sdi_link, so
# the generated database and its stand-in views live in a tree of their own
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
for dir in flow sdc scripts doc tests; do
    ln -s "$repo/$dir" "$out/$dir"
done
cd "$out"

if ! OUTPUT_DB=$out/good.odb $openroad tests/cases/floorplan_top.tcl >good.make.log 2>&1; then
    echo "ERROR the small top database could not be made, see $out/good.make.log"
    exit 1
fi

# utilization and the chains need the real top
check() {
    SKIP_RULES="utilization chains" LEVEL=badajoz CHECK_DB=$1 $openroad scripts/check_floorplan.tcl
}

if check good.odb >good.log 2>&1; then
    echo "ok    the unchanged small top passes check_floorplan.tcl"
else
    echo "ERROR the unchanged small top fails check_floorplan.tcl, see $out/good.log"
    grep '^FAIL' good.log
    status=1
fi

# every top rule reports on it, the crossings with each kind of exemption
reports=(
    "rows: lower row y 790.02 to 1175.39, 6 macros; upper row y 1750.14 to 2135.51, 6 macros"
    "release loop: 15 cells (3 registers, 12 gates)"
    "crossing: 12 nets cross a macro row, 6 exempt (clock network 2, core_rst_n 1, rclk ring 1, ring_rst_n 1, scan_en 1), 6 pass, 0 fail"
    "raster: 164 port registers within 100.0 um of their pins, 0 further"
    "pin table: 396 pins in doc/integration_pins.rst, 396 in the database, 0 differ"
    "empty region: largest"
)
for report in "${reports[@]}"; do
    if ! grep -qF -- "$report" good.log; then
        echo "ERROR the unchanged small top does not report: $report"
        status=1
    fi
done

# case, text that the check must print
cases=(
    "floorplan_top_macro_row.tcl macros: u_line_buffer.u_lb7.u_macro at (2317.44, 1553.58), the plan has (2338.56, 1750.14)"
    "floorplan_top_third_row.tcl rows: the macros stand in 3 rows, the plan has two"
    "floorplan_top_crossing_nand.tcl crossing: stall_n from _700_/Y (sg13g2_nand2_1) crosses the upper row, launched by a gate"
    "floorplan_top_crossing_buffers.tcl crossing: take_valid from u_release.take_valid/Q (sg13g2_sdfrbpq_1) crosses the lower row, more than one buffer stage on a side; buffer stages launch/gap/far: lower row 0/0/2"
    "floorplan_top_loop_gate.tcl release loop: _102_ (sg13g2_nor2_1) at (2253.60, 1402.38) lies outside the release band"
    "floorplan_top_raster_far.tcl is 150.00 um from its pin, over 100.0 um"
    "floorplan_top_pin_moved.tcl pin table: raster_valid is output on Metal4 at 2261.760 on the north edge, the table has output on Metal4 at 2256.960"
)

for entry in "${cases[@]}"; do
    read -r case expected <<<"$entry"
    name=${case%.tcl}
    cat >"$name.apply.tcl" <<APPLY
set level badajoz
source flow/common/setup.tcl
read_db good.odb
source tests/cases/$case
write_db $name.odb
APPLY
    if ! $openroad "$name.apply.tcl" >"$name.apply.log" 2>&1; then
        echo "ERROR $case could not be applied, see $out/$name.apply.log"
        status=1
        continue
    fi
    check "$name.odb" >"$name.log" 2>&1
    result=$?
    if [[ $result -ne 0 ]] && grep -qF -- "$expected" "$name.log"; then
        echo "ok    $case fails check_floorplan.tcl as it must"
    else
        echo "ERROR $case did not fail check_floorplan.tcl with: $expected"
        status=1
    fi
done

# a pin table row that cannot be read
sed '0,/^   \* - north$/s//   * - nord/' doc/integration_pins.rst >table_row.rst
PIN_TABLE=table_row.rst check good.odb >table_row.log 2>&1
result=$?
if [[ $result -ne 0 ]] && grep -qE -- '^FAIL pin table: line [0-9]+ is not understood' table_row.log; then
    echo "ok    an unreadable pin table row fails check_floorplan.tcl as it must"
else
    echo "ERROR an unreadable pin table row did not fail check_floorplan.tcl"
    status=1
fi
exit $status
