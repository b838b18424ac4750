#!/usr/bin/env bash
# ===========================================================================
# fifo_enable.sh   Sample FIFO write enable across soft resets
# ===========================================================================
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=orbit_das_eco2
listed=build/$design/src
work=${CHECK_BUILD:-$root/build/checks/$design}/fifo_enable

fail() {
    echo "ERROR $*"
    echo "CHECK FAIL fifo_enable"
    exit 1
}

# ---------------------------------------------------------------------------
# Tools and sources
# ---------------------------------------------------------------------------
for tool in verilator make python3 timeout; do
    command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

# Another copy of the patched sources, such as one with a patch taken out,
# can be named in place of the ECO's own.
source=${1:-$root/$listed}
source=$(cd "$source" 2> /dev/null && pwd) || fail "no sources at ${1:-$root/$listed}"
cd "$root" || fail "no repository at $root"
mkdir -p "$work" || fail "cannot create $work"

# Core clock period, then the design files, then the bench files
listing=$(python3 - "designs/$design.json" "$listed" "$source" <<'EOF'
import json, sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2] + "/"
files = design["files"] + design["bench"]["files"]
for name in files:
    if not name.startswith(prefix):
        sys.exit(f"{name} is not under {prefix}")
print([clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0])
for name in files:
    print(sys.argv[3] + "/" + name[len(prefix):])
EOF
) || fail "designs/$design.json cannot be read"
mapfile -t sources <<< "$listing"
period=${sources[0]}
sources=("${sources[@]:1}")
[ "${#sources[@]}" -gt 0 ] || fail "designs/$design.json lists no file"

kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
probe=$source/tb/fifo_enable_probe.sv

for file in "${models[@]}" "${sources[@]}" "$probe"; do
    [ -f "$file" ] || fail "$file does not exist"
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The kit's pad models declare pad as inout, which Verilator reports as a
# drive on the chip's input ports, so ASSIGNIN is waived. The bench runs
# for seconds only, so the C++ is compiled without optimization.
rm -rf "$work/obj"
timeout 1800 verilator --cc --main --exe --timing --timescale 1ns/1ps \
    --top-module orbit_das_tb --prefix Vbench -o bench --Mdir "$work/obj" \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "${models[@]}" "${sources[@]}" "$probe" > "$work/verilate.log" 2>&1 \
    || fail "verilator stopped, see $work/verilate.log: $(grep -m1 '%Error' "$work/verilate.log")"

timeout 1800 make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    > "$work/make.log" 2>&1 \
    || fail "bench compile stopped, see $work/make.log"

# ---------------------------------------------------------------------------
# Runs and verdict
# ---------------------------------------------------------------------------
tests=(reset_adc reset_core)
status=0
for test in "${tests[@]}"; do
    log=$work/$test.log
    timeout 600 "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" > "$log" 2>&1
    code=$?

    echo "bench +test=$test"
    grep -m 20 '^ERROR fifo_enable ' "$log"
    grep -E '^(FIFO ENABLE |BENCH )' "$log"

    [ $code -eq 0 ] || { echo "ERROR $test: bench stopped with $code, see $log"; status=1; }
    grep -q '^BENCH PASS$' "$log" || { echo "ERROR $test: no BENCH PASS in $log"; status=1; }

    between=$(grep -c '^ERROR fifo_enable ' "$log")
    [ "$between" -eq 0 ] || { echo "ERROR $test: $between changes of the write enable between edges"; status=1; }

    # The enable settles once at power-on, so only changes at an edge show
    # that the probe watched a working write side.
    summaries=$(grep -c '^FIFO ENABLE ' "$log")
    at_edges=$(sed -n 's/^FIFO ENABLE .*, \([0-9]*\) at rising edges,.*/\1/p' "$log")
    if [ "$summaries" -ne 1 ]; then
        echo "ERROR $test: $summaries probe summaries in $log, expected 1"
        status=1
    elif [ "${at_edges:-0}" -eq 0 ]; then
        echo "ERROR $test: the probe saw no change of the write enable at a clock edge"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "CHECK PASS fifo_enable"
    exit 0
fi
echo "CHECK FAIL fifo_enable"
exit 1
