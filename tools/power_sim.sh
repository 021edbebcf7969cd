#!/bin/sh
# Workload of the testbench on a gate-level netlist, in Poppy
# Usage: tools/power_sim.sh NETLIST OUT_DIR [FROM_NS TO_NS]
# Without a window the whole run is made and must pass; with one, the run
# dumps the netlist's activity over that window to OUT_DIR/window.vcd and ends.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "$2")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mkdir -p "$out"

# Bench files and defines as the design description (DESIGN_JSON, default design.json) lists them
bench=$(cd "$root" && python3 -c "
import json
bench = json.load(open('${DESIGN_JSON:-design.json}'))['bench']
defines = bench.get('defines') or []
if isinstance(defines, dict):
    defines = [f'{name}={value}' if value is not None else name for name, value in defines.items()]
print(' '.join(bench['files'] + ['-D' + define for define in defines]))")
# The workload runs at the first clock's period, as sign-off runs it.
period=$(cd "$root" && python3 -c "import json; print(json.load(open('${DESIGN_JSON:-design.json}'))['clocks'][0]['period_ns'])") \
  || { echo "POWER FAIL: no clock period"; exit 1; }

if [ $# -ge 4 ]; then
  window="$root/scripts/power_window.sv --top power_window +dump_from_ns=$3 +dump_to_ns=$4 +dump_file=$out/window.vcd"
  log=$out/window.log
else
  window=""
  log=$out/workload.log
fi

# The bench reads its vectors relative to the project's root.
cd "$root"
poppy sim "$netlist" -DFUNCTIONAL \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  $bench --top acq_core_tb $window +test=workload +period_ns=$period \
  -nospecify --seed 1 --threads 4 --build-threads 4 --cache "$out/cache" > "$log" 2>&1
status=$?

if [ -n "$window" ]; then
  [ -s "$out/window.vcd" ] || { tail -5 "$log"; echo "POWER FAIL: no activity dump"; exit 1; }
elif [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
  tail -5 "$log"
  echo "POWER FAIL: the workload does not pass on the netlist (exit $status)"
  exit 1
fi
exit 0
