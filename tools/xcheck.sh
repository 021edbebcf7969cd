#!/bin/sh
# Four-state reset check in Poppy: no control output of the level may be unknown after reset.
# Usage: tools/xcheck.sh   (run folder build/xcheck, or XCHECK_DIR; level, RTL and defines from DESIGN_JSON,
# default design.json)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_DIR:-$root/build/xcheck}
design_json=${DESIGN_JSON:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out"

# File list: the design description's RTL and the bench's defines, which pick the level, then the kit's cell
# and SRAM models and the testbench
list=$out/files.f
python3 - "$root/$design_json" "$root" > "$list" <<'EOF_PY' || { echo "XCHECK FAIL: $design_json not read"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(f"{sys.argv[2]}/{name}")
defines = design["bench"].get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
for define in defines:
    print(f"-D{define}")
print(f"# top {design['top']}")
EOF_PY
top=$(sed -n 's/^# top //p' "$list")
sed -i '/^# top /d' "$list"
for file in $(grep -v '^-' "$list"); do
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
  echo "XCHECK FAIL $top (simulator exit $status), log in $out/xcheck.log"
  exit 1
fi
echo "XCHECK PASS $top"
