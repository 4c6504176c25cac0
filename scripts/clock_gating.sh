#!/usr/bin/env bash
# usage: scripts/clock_gating.sh [patch], where a patch is applied to a copy of the RTL in build/clock_gating/
set -u
cd "$(dirname "$0")/.."

out=build/clock_gating
mkdir -p "$out"

fail() {
    echo "clock_gating FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 patch; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# kit models, read in place
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit=(
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
for file in "${kit[@]}"; do
    [ -f "$file" ] || fail "kit model $file not found"
done

# RTL
mapfile -t rtl < <(python3 -c 'import glob, json, sys; print("\n".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' design.json)
[ "${#rtl[@]}" -gt 0 ] && [ -n "${rtl[0]}" ] || fail "no RTL files found from design.json"

name=clock_gating
root=.
if [ $# -ge 1 ]; then
    patch_file=$1
    [ -f "$patch_file" ] || fail "patch $patch_file not found"
    name=$(basename "$patch_file" .patch)
    root=$out/$name
    rm -rf "$root"
    mkdir -p "$root"
    cp --parents "${rtl[@]}" "$root"/
    patch -p1 -d "$root" <"$patch_file" >"$out/$name.patch.log" 2>&1 \
        || fail "$patch_file does not apply, see $out/$name.patch.log"
    echo "clock_gating on the RTL with $patch_file applied"
fi
sources=()
for file in "${rtl[@]}"; do
    sources+=("$root/$file")
done

# build
rm -f "$out/$name.vvp" "$out/$name.log"
iverilog -g2012 -DFUNCTIONAL -s clock_gating_tb -o "$out/$name.vvp" \
    tests/clock_gating_tb.v "${sources[@]}" "${kit[@]}" >"$out/$name.build.log" 2>&1 \
    || { tail -30 "$out/$name.build.log"; fail "iverilog failed, see $out/$name.build.log"; }

# the gate cell's latch needs the delayed signals that Icarus 12 leaves undriven
if grep -q 'delayed signal .* will not be driven' "$out/$name.build.log"; then
    fail "$(command -v iverilog) does not drive the cell models' delayed signals, Icarus 13 or later is needed"
fi

# run
timeout 300 vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
status=$?
cat "$out/$name.log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status, see $out/$name.log"
grep -q '^clock_gating PASS$' "$out/$name.log" || fail "no PASS verdict in $out/$name.log"
