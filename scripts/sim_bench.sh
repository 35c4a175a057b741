#!/usr/bin/env bash
# Builds the memc bench with Verilator and runs it.
#   scripts/sim_bench.sh                      the runs of design.json, else those of the list below
#   scripts/sim_bench.sh "+case=noise +stall=1 +seed=4" ...   the given runs only
# MEMC_RTL_FILES (a space-separated file list) replaces the design's file list.
set -u
cd "$(dirname "$0")/.."

out=build/bench
obj=$out/obj
logs=$out/logs
mkdir -p "$obj" "$logs"

runs=(
  "+case=workload"
  "+case=workload +stall=1 +seed=1"
  "+case=edges +stall=1 +seed=2"
  "+case=sizes"
  "+case=sizes +stall=1 +seed=3"
  "+case=noise +stall=1 +seed=4"
  "+case=edges +pixhold=1"
  "+case=workload +tilehold=1"
  "+case=noise +reset=1 +seed=5"
  "+case=edges +pclk_ps=11017"
)
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -f design.json ]; then
  mapfile -t listed < <(python3 -c 'import json; [print(r) for r in (json.load(open("design.json")).get("bench") or {}).get("plusargs") or []]')
  if [ ${#listed[@]} -gt 0 ]; then
    runs=("${listed[@]}")
  fi
fi

# design files
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=()
flags=()
if [ -n "${MEMC_RTL_FILES:-}" ]; then
  read -r -a files <<< "$MEMC_RTL_FILES"
elif [ -f design.json ]; then
  mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t flags < <(python3 -c '
import json
d = json.load(open("design.json"))
for i in d.get("inc") or []:
    print("-I" + i)
defines = d.get("defines") or []
if isinstance(defines, dict):
    defines = ["%s=%s" % (k, v) if v is not None else k for k, v in defines.items()]
for x in defines:
    print("+define+" + x)
')
  files+=(tb/models/*.v)
else
  files=(rtl/*.sv rtl/*.v rtl/kit/ihp/*.sv rtl/kit/ihp/*.v tb/models/*.v)
fi
if [ -z "${MEMC_RTL_FILES:-}" ]; then
  files+=("$sram"/RM_IHPSG13_*_bm_bist.v "$sram"/*core_behavioral*.v)
fi

# existing files, each once; configuration files first
sources=()
for f in tb/models/*.vlt; do
  [ -f "$f" ] && sources+=("$f")
done
declare -A seen=()
for f in "${files[@]}"; do
  if [ ! -f "$f" ]; then
    echo "missing design file: $f"
    continue
  fi
  key=$(realpath "$f")
  [ -n "${seen[$key]:-}" ] && continue
  seen[$key]=1
  sources+=("$f")
done

results=$out/results.txt
failures=$out/failures.txt
: > "$results"
: > "$failures"

echo "building the bench from ${#sources[@]} design files"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-ZERODLY +define+FUNCTIONAL "${flags[@]}" \
    --top-module memc_tb -Mdir "$obj" -o memc_tb_sim tb/memc_tb.sv "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "BUILD FAIL (see $out/build.log)" | tee "$results"
  { echo "the bench did not build:"; grep -m 10 '%Error' "$out/build.log"; } > "$failures"
  exit 1
fi

# runs

results=$out/results.txt
failures=$out/failures.txt
: > "$results"
: > "$failures"
failed=0
total_seconds=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  log=$logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$obj/memc_tb_sim" $run +period_ns=8.333 > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
    {
      echo "run $run: exit code $code, $seconds s"
      grep -m 1 'BENCH FAIL' "$log" || echo "no BENCH FAIL line; last line: $last"
      echo
    } >> "$failures"
  fi
  cycles=$(grep -o 'last output beat [0-9]* clk cycles after reset' "$log" | grep -o '[0-9]*')
  printf '%-4s %-40s %7.2f s  %8s cycles  %s\n' "$verdict" "$name" "$seconds" "${cycles:--}" "$last" | tee -a "$results"
done
printf 'total run time %.2f s, %d of %d runs failed\n' "$total_seconds" "$failed" "${#runs[@]}" | tee -a "$results"
if [ $failed -eq 0 ]; then
  echo "all ${#runs[@]} runs passed" > "$failures"
fi
[ $failed -eq 0 ]
