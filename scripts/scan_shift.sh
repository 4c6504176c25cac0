#!/usr/bin/env bash
# usage: scripts/scan_shift.sh LEVEL [NETLIST] [CHAINS]
# LEVEL is sdi_link or badajoz. At badajoz, PARTITION_NETLIST and
# PARTITION_CHAINS name the partition's files, and PARTITION_NETLIST=none
# leaves it a black box, so that its chains fail. SCAN_SIMULATOR is icarus or
# verilator, and SCAN_BUILD moves the output. LINK_DATA_X=1 holds the link
# data at X during the flush, and fails on any X at scan_out.
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift FAIL: $*"
    exit 1
}

level=${1:-}
# Icarus takes about four minutes at the top, where Verilator takes one
case $level in
    sdi_link) chain_count=4 simulator=${SCAN_SIMULATOR:-icarus} ;;
    badajoz) chain_count=20 simulator=${SCAN_SIMULATOR:-verilator} ;;
    *) fail "LEVEL must be sdi_link or badajoz, not '$level'" ;;
esac
case $simulator in
    icarus) simulator_tools="iverilog vvp" ;;
    verilator) simulator_tools="verilator make" ;;
    *) fail "SCAN_SIMULATOR must be icarus or verilator, not '$simulator'" ;;
esac
link_data_x=${LINK_DATA_X:-0}
case $link_data_x in
    0) mode="" ;;
    # an X only survives in four-state simulation, so Verilator cannot run it
    1) [ "$simulator" = icarus ] || fail "LINK_DATA_X=1 needs SCAN_SIMULATOR=icarus, Verilator has two states"
       mode=", link data at X" ;;
    *) fail "LINK_DATA_X must be 0 or 1, not '$link_data_x'" ;;
esac
netlist=${2:-build/flow/$level/final.v}
chains=${3:-build/flow/$level/scan_chains.txt}
out=${SCAN_BUILD:-build/scan/$level}
mkdir -p "$out"

for tool in yosys python3 timeout $simulator_tools; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_liberty=(
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
)
own_models=(tests/scan/sg13g2_slgcp_1.v tests/scan/sg13g2_lgcp_1.v)
for file in "$cell_liberty" "${macro_liberty[@]}" "${own_models[@]}" tests/scan/scan_shift_tb.sv \
    tests/scan/trace_chains.py "$netlist" "$chains"; do
    [ -f "$file" ] || fail "$file not found"
done

netlists=("$netlist")
partition_chains=()
defines=()
[ "$link_data_x" = 1 ] && defines+=(-DLINK_DATA_X)
if [ "$level" = badajoz ]; then
    defines+=(-DTOP_LEVEL)
    partition_netlist=${PARTITION_NETLIST:-build/flow/sdi_link/final.v}
    if [ "$partition_netlist" = none ]; then
        echo "scan_shift: sdi_link is a black box, so chains 0 to 15 cannot pass"
        netlists+=("$out/sdi_link_blackbox.v")
    else
        [ -f "$partition_netlist" ] || fail "$partition_netlist not found"
        netlists+=("$partition_netlist")
        partition_list=${PARTITION_CHAINS:-build/flow/sdi_link/scan_chains.txt}
        [ -f "$partition_list" ] || fail "$partition_list not found"
        partition_chains=(--partition-chains "$partition_list")
    fi
fi

# cell and macro models
# the cells come from the kit's Liberty at run time, the clock gates from
# tests/scan, and the SRAMs are black boxes with their ports
macro_reads=""
for file in "${macro_liberty[@]}"; do
    macro_reads+="read_liberty -lib $file; "
done
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $out/cells.v; design -reset; $macro_reads write_verilog -blackboxes -noattr $out/macros.v" \
    >/dev/null 2>&1 || fail "yosys could not write the models, see $out/models.log"
if [ "$level" = badajoz ] && [ "${PARTITION_NETLIST:-}" = none ]; then
    yosys -q -l "$out/blackbox.log" -p "read_verilog -lib rtl/sdi_link.v; write_verilog -blackboxes -noattr $out/sdi_link_blackbox.v" \
        >/dev/null 2>&1 || fail "yosys could not write the sdi_link black box, see $out/blackbox.log"
fi

# chains traced in the netlist
rm -f "$out/netlist.json" "$out/plusargs.txt"
yosys -q -l "$out/netlist.log" -p "read_verilog -lib $out/cells.v $out/macros.v ${own_models[*]}; read_verilog ${netlists[*]}; hierarchy -check -top $level; opt_clean; write_json $out/netlist.json" \
    >/dev/null 2>&1 || { tail -20 "$out/netlist.log"; fail "yosys could not read the netlist, see $out/netlist.log"; }
python3 tests/scan/trace_chains.py --level "$level" --netlist-json "$out/netlist.json" --chains "$chains" \
    "${partition_chains[@]}" --plusargs "$out/plusargs.txt" >"$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ -s "$out/plusargs.txt" ] || fail "no chain lengths, see $out/trace.log"

# build and shift
# Icarus is reliable here because the read_liberty models update their flops
# by non-blocking assignment, so clock tree buffers cause no race. The kit's
# own UDP models lose bits behind a clock tree.
mapfile -t plusargs <"$out/plusargs.txt"
rm -rf "$out/sim.vvp" "$out/obj" "$out/sim.log"
sources=(tests/scan/scan_shift_tb.sv "$out/cells.v" "$out/macros.v" "${own_models[@]}" "${netlists[@]}")
echo "scan_shift: $simulator"
if [ "$simulator" = icarus ]; then
    iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/sim.vvp" "${sources[@]}" >"$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; fail "iverilog failed, see $out/build.log"; }
    timeout 900 vvp -n "$out/sim.vvp" "${plusargs[@]}" >"$out/sim.log" 2>&1
    sim_status=$?
else
    # Verilator has two states, so flops start from random values to make an
    # unreached flop show as wrong bits
    timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        "${defines[@]}" --top-module scan_shift_tb -Mdir "$out/obj" -CFLAGS -O1 "${sources[@]}" >"$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; fail "verilator failed, see $out/build.log"; }
    timeout 900 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" >"$out/sim.log" 2>&1
    sim_status=$?
fi
grep -E '^(chain|scan_shift) ' "$out/sim.log"
[ "$sim_status" -eq 0 ] || fail "the simulation ended with status $sim_status, see $out/sim.log"

# verdict
reported=$(grep -cE '^chain [0-9]+ length [0-9]+ bits [0-9]+ (PASS|FAIL)' "$out/sim.log")
[ "$reported" -eq "$chain_count" ] || fail "$reported of $chain_count chains reported, see $out/sim.log"
if [ "$link_data_x" = 1 ]; then
    grep -q '^scan_shift link data held at X' "$out/sim.log" || fail "the testbench did not hold the link data at X"
fi
grep -q '^scan_shift PASS' "$out/sim.log" || fail "the shift simulation of $level failed$mode"
[ "$trace_status" -eq 0 ] || fail "the chains traced in the netlist differ from $chains"
echo "scan_shift PASS $level, $chain_count chains$mode"
