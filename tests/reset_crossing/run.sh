#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${RESET_CROSSING_RTL:-rtl}
work=${RESET_CROSSING_WORK:-build/reset_crossing}
sdf=${RESET_CROSSING_SDF:-tests/cases/reset_crossing/link_rx_reset_late.sdf}
steps=${RESET_CROSSING_STEPS:-50}
bench=tests/reset_crossing/reset_crossing_tb.sv
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
  echo "RESET CROSSING FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# INPUTS
# pipirima.sv holds the pads alone, so the core is the top here.
sources=()
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = pipirima.sv ] || sources+=("$file")
done
[ -f "$rtl/pipirima_core.sv" ] || fail "no $rtl/pipirima_core.sv"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")
for file in "${models[@]}" "${libraries[@]}" "$sdf" "$bench"; do
  [ -f "$file" ] || fail "no $file"
done

# ELABORATION
# Icarus cannot read the datapath's SystemVerilog, so yosys elaborates the core as the flow's synthesis reads it
# and writes it back as Verilog with every module instance kept. The delay file then names instance ports.
elaborated=$work/elaborated.v
netlist=$work/pipirima_core.v
rm -f "$elaborated" "$netlist"
yosys -q -l "$work/elaborate.log" -p "
  read_liberty -lib ${libraries[*]}
  read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top pipirima_core ${sources[*]}
  hierarchy -check -top pipirima_core
  proc
  bwmuxmap
  write_verilog -noattr $elaborated" > /dev/null 2>&1 || fail "yosys failed, see $work/elaborate.log"
[ -s "$elaborated" ] || fail "yosys wrote no netlist"
{ echo '`timescale 1ns/1ps'; cat "$elaborated"; } > "$netlist"

# SIMULATION
# -ginterconnect gives every module port its own net, so that the delay file's INTERCONNECT entries can delay a
# reset to one load and not to the others on the same net.
iverilog -g2012 -ginterconnect -DFUNCTIONAL -s reset_crossing_tb -o "$work/reset_crossing.vvp" \
  "$bench" "$netlist" "${models[@]}" > "$work/build.log" 2>&1 || fail "iverilog failed, see $work/build.log"
timeout 300 vvp -n "$work/reset_crossing.vvp" +sdf="$sdf" +steps="$steps" > "$work/reset_crossing.log" 2>&1
grep '^ERROR\|^SDF\|^skew\|^sweep\|^control\|^RESET CROSSING' "$work/reset_crossing.log"
grep -q '^RESET CROSSING PASS$' "$work/reset_crossing.log" && exit 0
grep -q '^RESET CROSSING FAIL' "$work/reset_crossing.log" && exit 1
fail "no verdict, see $work/reset_crossing.log"
