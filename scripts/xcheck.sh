#!/usr/bin/env bash
# Four-state reset check: Icarus Verilog builds the RTL of design.json with the IHP cell and memory models and
# runs tb/memc_xcheck_tb.sv, idle and fed with the first tile beats of the noise case.
#   scripts/xcheck.sh                          both runs
#   scripts/xcheck.sh --replace FILE [...]     FILE takes the place of the design file of the same name
#   scripts/xcheck.sh --run "+case=noise +feed=300 +cycles=800"   this run only
# Output goes to build/verif/xcheck (XCHECK_OUT overrides). The PDK is found through PDK_ROOT.
set -u
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
out=${XCHECK_OUT:-build/verif/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

replacements=()
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace)
      replacements+=("$2")
      shift 2
      ;;
    --run)
      runs+=("$2")
      shift 2
      ;;
    *)
      sed -n '2,8p' "$0" >&2
      exit 2
      ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+cycles=400" "+case=noise +feed=2000 +cycles=3000")
fi

mkdir -p "$out/rtl"
rm -f "$out"/rtl/*

# design files, with replacements by file name
mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || { echo "XCHECK FAIL: no file $replacement"; exit 1; }
  found=0
  for i in "${!files[@]}"; do
    if [ "$(basename "${files[$i]}")" = "$(basename "$replacement")" ]; then
      files[$i]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "XCHECK FAIL: $replacement replaces no design file"; exit 1; }
  echo "design file replaced by $replacement"
done

# Icarus cannot assign a whole row of a two-dimensional unpacked array ("Assignment to an array slice is not
# yet supported"), so such assignments are written out element by element in a copy under the output folder. Nor
# does it take a conditional expression of two members of an enum as that enum ("This assignment requires an
# explicit cast"), which SystemVerilog types so; such an assignment is written as an if and an else in the copy.
sources=()
for f in "${files[@]}"; do
  copy=$out/rtl/$(basename "$f")
  if ! python3 - "$f" "$copy" <<'EOF'
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
inner = {}
for match in re.finditer(r"^\s*logic\b[^;]*?\s(\w+)\s*\[(\d+)\]\s*\[(\d+)\]\s*;", text, re.M):
    inner[match.group(1)] = int(match.group(3))
members = set()
for body in re.findall(r"typedef\s+enum\b[^{]*\{([^}]*)\}", text):
    members.update(re.findall(r"\b([A-Za-z_]\w*)\b(?:\s*=\s*[^,]+)?\s*(?:,|$)", body.strip()))
count = 0
lines = []
for line in text.split("\n"):
    match = re.match(r"^(\s*)(\w+) <= (\(.*\)) \? (\w+) : (\w+);\s*$", line)
    if match and match.group(4) in members and match.group(5) in members:
        indent, target, condition, when_true, when_false = match.groups()
        line = "%sif %s %s <= %s; else %s <= %s;" % (indent, condition, target, when_true, target, when_false)
        count += 1
        lines.append(line)
        continue
    match = re.match(r"^(\s*)(\w+)\[(\w+)\] <= (\w+)\[(\w+)\];\s*$", line)
    if match and match.group(2) in inner and match.group(4) in inner and match.group(3) == match.group(5):
        indent, target, index, value, _ = match.groups()
        size = inner[target]
        if inner[value] != size:
            sys.exit("%s: %s and %s differ in their inner dimension" % (source, target, value))
        line = "%sfor (int element = 0; element < %d; element++) %s[%s][element] <= %s[%s][element];" % (
            indent, size, target, index, value, index)
        count += 1
    lines.append(line)
if count:
    open(copy, "w").write("\n".join(lines))
    print("%s: %d assignments written out for Icarus" % (source, count))
EOF
  then
    echo "XCHECK FAIL: could not prepare $f"
    exit 1
  fi
  if [ -f "$copy" ]; then
    sources+=("$copy")
  else
    sources+=("$f")
  fi
done

models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for f in "${models[@]}"; do
  [ -f "$f" ] || { echo "XCHECK FAIL: missing model $f"; exit 1; }
done

# build; concurrent assertions are left out, since Icarus does not support them
echo "building with Icarus from ${#sources[@]} design files"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s memc_xcheck_tb -o "$out/memc_xcheck.vvp" \
    tb/memc_xcheck_tb.sv "${sources[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$out/build.log" | tail -20
  echo "XCHECK FAIL: the Icarus build failed (see $out/build.log)"
  exit 1
fi
echo "$(grep -c 'sorry' "$out/build.log") Icarus notes on unsupported timing paths and sensitivity (see $out/build.log)"

# runs
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 600 vvp -n "$out/memc_xcheck.vvp" $run > "$log" 2>&1
  code=$?
  last=$(grep -v '^\s*$' "$log" | grep -v 'finish called' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "XCHECK PASS" ] && ! grep -q 'XCHECK FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-36s %s\n' "$verdict" "$name" "$(grep -m 1 'edges sampled' "$log" | sed 's/^memc_xcheck_tb: //')"
  [ $verdict = FAIL ] && grep -m 5 'XCHECK FAIL' "$log"
done
if [ $failed -eq 0 ]; then
  echo "XCHECK PASS: ${#runs[@]} runs"
else
  echo "XCHECK FAIL: $failed of ${#runs[@]} runs"
fi
[ $failed -eq 0 ]
