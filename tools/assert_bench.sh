#!/bin/sh
# Every run of the top-level bench in Poppy, with the RTL's assertions on
# Usage: tools/assert_bench.sh   (run folder build/assert-bench, or ASSERT_DIR; runs from DESIGN_JSON, default design.json)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${ASSERT_DIR:-$root/build/assert-bench}
design_json=${DESIGN_JSON:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out"

# Bench files, defines, top and runs from the design description. Each run gets +period_ns of the first clock last, as
# sign-off's bench check gives it.
python3 - "$root" "$out" "$design_json" <<'EOF' || { echo "ASSERT BENCH FAIL: $design_json not read"; exit 1; }
import json, os, sys
root, out, design_json = sys.argv[1:4]
design = json.load(open(os.path.join(root, design_json)))
bench = design["bench"]
with open(os.path.join(out, "files.f"), "w") as handle:
    for name in design["files"] + bench["files"]:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            sys.exit(f"missing {name}")
        handle.write(path + "\n")
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    for define in defines:
        handle.write(f"-D{define}\n")
with open(os.path.join(out, "settings"), "w") as handle:
    handle.write(f"{bench['top']} {bench.get('timescale') or '1ns/1ps'} {design['clocks'][0]['period_ns']}\n")
with open(os.path.join(out, "runs"), "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(plusargs + "\n")
EOF
cat >> "$out/files.f" <<EOF
-DFUNCTIONAL
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
EOF
read top timescale period < "$out/settings"
runs=$(wc -l < "$out/runs")
if [ "$runs" -eq 0 ]; then
  echo "ASSERT BENCH FAIL: $design_json lists no runs"
  exit 1
fi

# Runs go from the project's root, where the bench finds its data.
cd "$root"
status=0
failed=0
number=0
began=$(date +%s.%N)
while read -r plusargs; do
  number=$((number + 1))
  log=$out/run$number.log
  # Verilator's random start means nothing to Poppy, which gets its own random start of the design
  # with the same seed instead. Poppy keeps assertions on and exits 1 on a failed one.
  start=""
  case "$plusargs" in
    *+verilator+rand+reset+2*)
      seed=$(echo "$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p')
      start="--two-state=random:${seed:-1} --two-state-scope $top.dut" ;;
  esac
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --top "$top" --timescale "$timescale" --seed 1 -nospecify --threads 1 \
    --build-threads 4 $start $plusargs +period_ns=$period > "$log" 2>&1 < /dev/null
  code=$?
  if [ $code -ne 0 ] || [ "$(tail -1 "$log")" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|ProcAssertFail|assertion failed" "$log"; then
    echo "run $number ($plusargs): FAIL (simulator exit $code), log in $log"
    if grep -q -E "ProcAssertFail|assertion failed" "$log"; then
      echo "run $number: an assertion of the RTL failed"
    fi
    grep -m 3 -E "ProcAssertFail|assertion failed|BENCH FAIL|ERROR" "$log" | sed "s/^/  /"
    status=1
    failed=$((failed + 1))
  else
    echo "run $number ($plusargs): $(grep -m 1 -E "^NOTE .*: test .* clk cycles" "$log" | sed 's/^NOTE at [0-9.]* ns: //')"
  fi
done < "$out/runs"
seconds=$(echo "$(date +%s.%N) - $began" | bc)

if [ $status -ne 0 ]; then
  echo "ASSERT BENCH FAIL: $failed of $runs runs, in $seconds s"
  exit 1
fi
echo "ASSERT BENCH PASS: $runs runs with assertions on, in $seconds s"
