#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${RULES_RTL:-rtl}
work=${RULES_WORK:-build/rules}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
  echo "RULES FAIL: $*"
  exit 1
}

for tool in verilator python3 make timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# INPUTS
# design.json names the files under rtl/, so a mutant copy given in RULES_RTL takes their place.
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
sources=()
for file in $listed; do
  sources+=("$rtl/${file#rtl/}")
done
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"

# The kit model is the macro's core, and the bench's fault model wraps it under the macro's name.
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sram_fault_model.sv
        tests/rules/cells.sv)
benches=(tb/pipirima_tb.sv tests/rules/rules_tb.sv)
for file in "${sources[@]}" "${models[@]}" "${benches[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

# BUILD
binary=$work/obj/pipirima_rules_tb
rm -f "$binary"
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module pipirima_rules_tb \
  -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique --Mdir "$work/obj" -o pipirima_rules_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${models[@]}" "${sources[@]}" "${benches[@]}" > "$work/build.log" 2>&1 \
  || fail "verilator failed, see $work/build.log"
[ -x "$binary" ] || fail "verilator built no $binary"

# SIMULATION
period=$(python3 -c 'import json
print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))') \
  || fail "no clk_core period in design.json"
log=$work/rules.log
timeout 300 "$binary" +verilator+seed+1 +verilator+quiet +period_ns=$period +test=test_mode +expect_updates \
  +expect_test_mode > "$log" 2>&1
status=$?
grep '^rules: update\|^BENCH\|^ERROR\|%Error' "$log" | head -n 20

# VERDICT
[ $status -eq 124 ] && fail "timed out after 300 s, see $log"
message=$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$log")
[ -n "$message" ] && fail "$message"
[ $status -eq 0 ] || fail "exit status $status, see $log"
# Verilator's own notices begin with a dash and follow the bench's last line.
[ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "last line is not BENCH PASS, see $log"

updates=$(grep -c '^rules: update ended' "$log")
resets=$(grep -c '^rules: resets compared' "$log")
[ "$updates" -gt 0 ] && [ "$resets" -gt 0 ] || fail "$updates updates and $resets resets compared, see $log"
echo "RULES PASS: $updates update lengths and $resets reset comparisons in test_mode"
