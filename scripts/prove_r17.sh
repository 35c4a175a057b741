#!/usr/bin/env bash
# Formal check of design review R17 (tests/formal/r17): after any reset, the current-block buffer and the
# sequencer lose no block, write no beat into a buffer in use and begin blocks in order, with every other input
# free (functional mode). SymbiYosys runs the setup three times:
#   release 1.1's RTL (the patched copy build/eco1/src, scripts/eco1_source.sh): the proof must end in PASS, and
#     the covers (block 1 held at the block port while the first take waits, then begun in its turn) be reached;
#   release 1.0's RTL (rtl/): the proof must end in FAIL, with a counterexample at the assertion 'loss', so that
#     the setup is seen to fail on the design that has the fault.
# Any other outcome (a time-out, an undecided or crashed run, a missing tool or copy) fails the script.
# FORMAL_OUT sets the build folder (default build/formal-r17).
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=${FORMAL_OUT:-build/formal-r17}
copy=$root/build/eco1/src
for tool in yosys sby yosys-abc; do
  command -v "$tool" > /dev/null || { echo "PROVE R17 FAIL: $tool not found"; exit 1; }
done
[ -f "$copy/rtl/memc_curblk.sv" ] || { echo "PROVE R17 FAIL: no patched copy $copy (make eco1-src)"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
status=0

# run NAME RTL TASK: writes the setup, runs sby, prints its summary lines; the outcome is in $outcome
run() {
  local name=$1 rtl=$2 task=$3
  local setup=$out/$name.sby
  sed -e "s|@RTL@|$rtl|g" -e "s|@ROOT@|$root|g" tests/formal/r17/r17.sby > "$setup"
  rm -rf "$out/${name}_$task"
  timeout 1800 sby -f -d "$out/${name}_$task" "$setup" "$task" > "$out/${name}_$task.log" 2>&1
  outcome=$(grep -o 'DONE ([A-Z]*' "$out/${name}_$task.log" | tail -1 | sed 's/DONE (//')
  grep -E 'summary: (engine|  |counterexample|cover|reached)|failed assertion|DONE' "$out/${name}_$task.log" \
    | sed "s|^|  $name $task: |"
}

run release_1.1 "$copy" prove
[ "$outcome" = PASS ] || { echo "PROVE R17 FAIL: the proof on release 1.1's RTL ended ${outcome:-without a verdict}"; status=1; }
run release_1.1 "$copy" cover
if [ "$outcome" != PASS ] || ! grep -q 'reached cover statement curblk_check.late_take' "$out/release_1.1_cover.log" \
    || ! grep -q 'reached cover statement curblk_check.held_block_begins' "$out/release_1.1_cover.log"; then
  echo "PROVE R17 FAIL: the covers on release 1.1's RTL were not both reached (${outcome:-no verdict})"
  status=1
fi
run release_1.0 "$root" prove
if [ "$outcome" != FAIL ] || ! grep -q 'failed assertion curblk_check.loss' "$out/release_1.0_prove.log"; then
  echo "PROVE R17 FAIL: the proof on release 1.0's RTL did not fail at 'loss' (${outcome:-no verdict})"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "PROVE R17 PASS: no block lost on release 1.1's RTL (proved, covers reached); release 1.0's fails at 'loss'"
fi
exit $status
