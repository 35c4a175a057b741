#!/usr/bin/env bash
# The case of design review R17 (tests/cases/nofirst: after reset a first frame whose configuration clears first)
# on release 1.0's RTL and on release 1.1's, both with release 1.1's bench, in the patched copy build/eco1/src
# (scripts/eco1_source.sh): the runs of the patched design.json that go on with the case, and the case alone.
# Release 1.0's RTL must fail every run with the bench's stop message (a lost block or a stop) and release 1.1's
# must pass every run; the script prints each run's result line and its first BENCH FAIL line, and fails
# otherwise. Logs and results in build/eco1/case/1.0 and build/eco1/case/1.1.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
src=$root/build/eco1/src
out=$root/build/eco1/case
[ -f "$src/design.json" ] || { echo "ECO1 CASE FAIL: no patched copy $src (make eco1-src)"; exit 1; }
mapfile -t runs < <(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if "nofirst" in run:
        print(run)' "$src/design.json")
if [ ${#runs[@]} -lt 2 ]; then
  echo "ECO1 CASE FAIL: the patched design.json has ${#runs[@]} runs of the case nofirst, expected two"
  exit 1
fi
runs+=("+case=nofirst")
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0
for release in 1.0 1.1; do
  if [ "$release" = 1.0 ]; then
    rtl=$root
  else
    rtl=$src
  fi
  mapfile -t design < <(python3 -c 'import json, sys
for f in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/" + f)' "$rtl")
  files="${design[*]} $(echo "$src"/tb/models/*.v) $(echo "$sram"/RM_IHPSG13_*_bm_bist.v "$sram"/*core_behavioral*.v)"
  rm -rf "$out/$release"
  mkdir -p "$out/$release"
  echo "release $release: RTL of $rtl, bench of $src"
  (cd "$src" && rm -rf build/bench && MEMC_RTL_FILES="$files" scripts/sim_bench.sh "${runs[@]}") \
    > "$out/$release/sim_bench.txt" 2>&1
  cp -r "$src/build/bench/logs" "$out/$release/logs"
  grep -E '^(PASS|FAIL) |^total run time|^BUILD FAIL' "$out/$release/sim_bench.txt"
  if grep -q '^BUILD FAIL' "$out/$release/sim_bench.txt"; then
    status=1
    continue
  fi
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
    log=$out/$release/logs/$name.log
    if [ ! -f "$log" ]; then
      echo "ECO1 CASE FAIL: no log of the run $run on release $release"
      status=1
      continue
    fi
    line=$(grep -m 1 'BENCH FAIL' "$log")
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$release" = 1.0 ]; then
      echo "  $name: ${line:-no BENCH FAIL line}"
      case "$line" in
        "BENCH FAIL: stop: "*) ;;
        *) echo "ECO1 CASE FAIL: release 1.0 did not stop on the run $run"; status=1 ;;
      esac
    elif [ -n "$line" ] || [ "$last" != "BENCH PASS" ]; then
      echo "ECO1 CASE FAIL: release 1.1 did not pass the run $run: ${line:-last line $last}"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then
  echo "ECO1 CASE PASS: release 1.0 stops on each of the ${#runs[@]} runs, release 1.1 passes each"
fi
exit $status
