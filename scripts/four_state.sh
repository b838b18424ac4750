#!/usr/bin/env bash
# ===========================================================================
# four_state.sh   Unknown-value run of the lane or chip RTL
# ===========================================================================
set -u -o pipefail

level=${1:-}
shift || true
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${CHECK_BUILD:-$root/build/checks}/four_state_$level
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref

fail() {
    echo "ERROR $*"
    echo "CHECK FAIL four_state $level"
    exit 1
}

case $level in
    lane) design=das_lane  defines=() ;;
    top)  design=orbit_das defines=(-DCHIP) ;;
    *)    echo "usage: four_state.sh lane|top [extra.sv ...]"; exit 2 ;;
esac

# A patched copy of the chip is named by its own design file
design=${FOUR_STATE_DESIGN:-$design}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
cd "$root" || fail "no repository at $root"
mkdir -p "$work" || fail "cannot create $work"

listing=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
          "designs/$design.json") || fail "designs/$design.json cannot be read"
[ -n "$listing" ] || fail "designs/$design.json lists no file"
mapfile -t rtl <<< "$listing"

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
if [ "$level" = top ]; then
    models+=(
        "$kit/sg13g2_io/verilog/sg13g2_io.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    )
fi

# Extra files, such as a fault, are added as further simulation roots.
roots=(-s four_state_tb)
for extra in "$@"; do
    [ -f "$extra" ] || fail "$extra does not exist"
    for module in $(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$extra"); do
        roots+=(-s "$module")
    done
done

for file in tb/four_state_tb.sv "${rtl[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "$file does not exist"
done

# ---------------------------------------------------------------------------
# Compile and run
# ---------------------------------------------------------------------------
iverilog -g2012 -gno-specify -DFUNCTIONAL "${defines[@]}" "${roots[@]}" -o "$work/four_state.vvp" \
    tb/four_state_tb.sv "${rtl[@]}" "$@" "${models[@]}" > "$work/compile.log" 2>&1 \
    || fail "iverilog stopped, see $work/compile.log: $(grep -m1 -i error "$work/compile.log")"

timeout 1200 vvp -n "$work/four_state.vvp" > "$work/simulate.log" 2>&1 \
    || fail "vvp stopped with $?, see $work/simulate.log"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
grep -E '^(ERROR|UNKNOWN|FIGURE)' "$work/simulate.log"
grep -q '^FIGURE four_state_unknown_outputs ' "$work/simulate.log" \
    || fail "no result in $work/simulate.log"
if grep -q '^FOUR STATE PASS$' "$work/simulate.log"; then
    echo "CHECK PASS four_state $level"
    exit 0
fi
echo "CHECK FAIL four_state $level"
exit 1
