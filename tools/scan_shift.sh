#!/bin/sh
# Scan shift through every chain of a gate-level netlist, in Poppy
# Usage: tools/scan_shift.sh NETLIST   (run folder build/scan, or SCAN_DIR)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
out=${SCAN_DIR:-$root/build/scan}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out"
flops=$(grep -cE '^ *sg13g2_sdfrbp' "$netlist")

cd "$out"
poppy sim "$netlist" -DFUNCTIONAL \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  -DSCAN_TOP=${SCAN_TOP:-acq_core} "$root/scripts/scan_shift_tb.sv" --top scan_shift_tb +flops="$flops" \
  -nospecify --seed 1 --threads 4 --build-threads 4 > scan.log 2>&1
status=$?

grep -E "^scan:|SCAN" scan.log
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" scan.log; then
  echo "SCAN FAIL (simulator exit $status), log in $out/scan.log"
  exit 1
fi
