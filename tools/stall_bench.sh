#!/bin/sh
# Stall benches in Poppy: acq_ring alone, then the core with the stall flag forced
# Usage: tools/stall_bench.sh   (run folder build/stall-bench, or STALL_DIR; core from DESIGN_JSON, default design.json)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${STALL_DIR:-$root/build/stall-bench}
design_json=${DESIGN_JSON:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
ring_seeds="1 2"
core_seeds="1 2 3"

rm -rf "$out"
mkdir -p "$out"

# Kit models of the SRAMs and the clock gate cell
models="-DFUNCTIONAL
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"

# acq_ring alone
for file in rtl/acq_clock_gate.sv rtl/acq_sram_1024x64.sv rtl/acq_ring_bank.sv rtl/acq_ring.sv tb/acq_tb_pkg.sv tb/acq_ring_tb.sv; do
  echo "$root/$file" >> "$out/ring.f"
done
echo "$models" >> "$out/ring.f"

# The core: the design description's RTL, bench files and defines, then the forcing bench around them
python3 - "$root/$design_json" "$root" >> "$out/core.f" <<'EOF' || { echo "STALL BENCH FAIL: $design_json not read"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(f"{sys.argv[2]}/{name}")
defines = design["bench"].get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
for define in defines:
    print(f"-D{define}")
EOF
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/$design_json") \
  || { echo "STALL BENCH FAIL: no clock period in $design_json"; exit 1; }
echo "$root/tb/acq_stall_tb.sv" >> "$out/core.f"
echo "$models" >> "$out/core.f"

for file in $(grep -v '^-' "$out/ring.f" "$out/core.f" | cut -d: -f2); do
  if [ ! -f "$file" ]; then
    echo "STALL BENCH FAIL: missing $file"
    exit 1
  fi
done

# Runs go from the project's root, where the bench finds tests/cases.
cd "$root"
status=0
failed=""
run() {
  name=$1
  pass=$2
  shift 2
  log=$out/$name.log
  start=$(date +%s.%N)
  poppy sim "$@" --seed 1 -nospecify --threads 1 --build-threads 4 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E "^(RING|STALL) " "$log" | grep -v -E "PASS$|FAIL" | sed "s/^/$name: /"
  if [ $code -ne 0 ] || ! tail -1 "$log" | grep -q "^$pass PASS$" || grep -q "BENCH FAIL" "$log"; then
    echo "$name: FAIL after $seconds s (simulator exit $code), log in $log"
    grep -m 3 -E "FAIL|ERROR|Error|error:" "$log" | sed "s/^/$name: /"
    status=1
    failed="$failed $name"
  else
    echo "$name: PASS in $seconds s"
  fi
}

for seed in $ring_seeds; do
  run "ring_seed$seed" RING -f "$out/ring.f" --top acq_ring_tb +seed=$seed
done
for seed in $core_seeds; do
  run "core_seed$seed" STALL -f "$out/core.f" --top acq_stall_tb +test=stall +seed=$seed +period_ns=$period
done

if [ $status -ne 0 ]; then
  echo "STALL BENCH FAIL:$failed"
  exit 1
fi
echo "STALL BENCH PASS"
