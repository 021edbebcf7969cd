#!/bin/sh
# Four-state reset check of acq_core in Poppy: no control output may be unknown after reset.
# Usage: tools/xcheck.sh [RTL_FILE...]   (default: every file in rtl/, packages first)
# The run folder is build/xcheck, or XCHECK_DIR.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_DIR:-$root/build/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out"

# File list: RTL, kit cell and SRAM models in place, testbench
list=$out/files.f
if [ $# -gt 0 ]; then
  for file in "$@"; do
    case $file in
      /*) echo "$file" >> "$list" ;;
      *) echo "$PWD/$file" >> "$list" ;;
    esac
  done
else
  ls "$root"/rtl/*_pkg.sv >> "$list" 2>/dev/null
  ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$' >> "$list"
fi
for file in $(cat "$list"); do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing $file"
    exit 1
  fi
done
cat >> "$list" <<EOF
-DFUNCTIONAL
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
$root/tb/acq_xcheck_tb.sv
EOF

cd "$out"
poppy sim -f "$list" --top acq_xcheck_tb --seed 1 -nospecify --threads 1 --build-threads 4 > xcheck.log 2>&1
status=$?

grep -i -E "error|running at|idle again|XCHECK FAIL" xcheck.log | head -20
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" xcheck.log; then
  echo "XCHECK FAIL (simulator exit $status), log in $out/xcheck.log"
  exit 1
fi
echo "XCHECK PASS"
