#!/usr/bin/env bash
# Formal proofs of the surviving mutants, tests/formal/mutant_<id>/*.sby, with SymbiYosys.
#   scripts/prove_mutants.sh            every proof
#   scripts/prove_mutants.sh 6 24       the proofs of the given mutants
# FORMAL_OUT sets the build folder (default build/formal), FORMAL_JOBS the processes that one proof may run at
# once (default 2, one for each engine).
#
# Each .sby names, in comment lines, the files of its mutated copy (gate-files), the patch that makes the mutant
# from them (mutant) and one or more patches of mutants that are not equivalent (bad). For every proof the script
# writes the mutated copy with tests/formal/make_gate.sh, fills in @ROOT@ and @GATE@, and runs sby; the proof
# must end in PASS. It then runs the same setup on each bad patch, which must end in FAIL with a counterexample,
# so that each proof is seen to fail on a bad input. Any other outcome (a time-out, an undecided or crashed run,
# a missing tool) fails the script.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=${FORMAL_OUT:-build/formal}
jobs=${FORMAL_JOBS:-2}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in yosys sby yosys-abc patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_mutants: $tool not found" >&2
    exit 1
  fi
done

if [ $# -gt 0 ]; then
  ids=("$@")
else
  mapfile -t ids < <(ls -d tests/formal/mutant_* | sed 's/.*mutant_//' | sort -n)
fi

summary="$out/summary.txt"
: > "$summary"
failed=0

# meta FILE KEY: the value of a '# KEY: value' line
meta() {
  sed -n "s/^# $2: //p" "$1" | head -n 1
}

# run_one ID PROOF KIND PATCH: writes the copy, runs sby, prints the sby status word
run_one() {
  local id=$1 proof=$2 kind=$3 patch=$4
  local sby_file=tests/formal/mutant_$id/$proof.sby
  local dir=$out/mutant_$id/$proof.$kind
  local files
  read -r -a files <<< "$(meta "$sby_file" gate-files)"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! tests/formal/make_gate.sh "$dir/gate" "$patch" "${files[@]}" > "$dir/make_gate.log" 2>&1; then
    echo "ERROR"
    return
  fi
  sed -e "s#@ROOT@#$root#g" -e "s#@GATE@#$dir/gate#g" "$sby_file" > "$dir/$proof.sby"
  (cd "$dir" && sby -f -j "$jobs" "$proof.sby" > sby.log 2>&1)
  local status
  status=$(sed -n "s/.*DONE (\([A-Z]*\), rc=.*/\1/p" "$dir/sby.log" | tail -n 1)
  echo "${status:-ERROR}"
}

for id in "${ids[@]}"; do
  if [ ! -d "tests/formal/mutant_$id" ]; then
    echo "prove_mutants: no proof of mutant $id" >&2
    failed=1
    continue
  fi
  for sby_file in tests/formal/mutant_"$id"/*.sby; do
    proof=$(basename "$sby_file" .sby)
    mutant_patch=$(meta "$sby_file" mutant)
    read -r -a bad_patches <<< "$(meta "$sby_file" bad)"
    if [ -z "$mutant_patch" ] || [ ${#bad_patches[@]} -eq 0 ] || [ -z "$(meta "$sby_file" gate-files)" ]; then
      echo "prove_mutants: $sby_file lacks gate-files, mutant or bad" >&2
      failed=1
      continue
    fi
    if [ "$mutant_patch" != "-" ]; then
      mutant_patch=tests/formal/mutant_$id/$mutant_patch
    fi

    start=$(date +%s)
    status=$(run_one "$id" "$proof" mutant "$mutant_patch")
    seconds=$(( $(date +%s) - start ))
    verdict=ok
    if [ "$status" != "PASS" ]; then
      verdict=FAILED
      failed=1
    fi
    printf '%-6s %-8s %-28s %-8s %5d s  %s\n' "$id" "$proof" "$(basename "$mutant_patch")" "$status" "$seconds" \
      "$verdict" | tee -a "$summary"

    for bad in "${bad_patches[@]}"; do
      start=$(date +%s)
      status=$(run_one "$id" "$proof" "bad-${bad%.patch}" "tests/formal/mutant_$id/$bad")
      seconds=$(( $(date +%s) - start ))
      verdict=ok
      if [ "$status" != "FAIL" ] || ! grep -q "counterexample trace" "$out/mutant_$id/$proof.bad-${bad%.patch}/sby.log"; then
        verdict=FAILED
        failed=1
      fi
      printf '%-6s %-8s %-28s %-8s %5d s  %s (must fail)\n' "$id" "$proof" "$bad" "$status" "$seconds" \
        "$verdict" | tee -a "$summary"
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "prove_mutants: FAILED (see $summary and the sby.log files under $out)"
  exit 1
fi
echo "prove_mutants: all proofs pass and every bad input fails (summary in $summary)"
