#!/usr/bin/env bash
# Scan chain flush test of a memc netlist, with cells modelled from the kit's Liberty:
#   scripts/scan_flush.sh [NETLIST [CHAIN_REPORT]]
# NETLIST (or SCAN_NETLIST) defaults to the final netlist of the flow, else its newest netlist after synthesis;
# CHAIN_REPORT (or SCAN_CHAINS) to the flow's scan_chains.txt. Prints SCAN PASS or SCAN FAIL. Its work goes to
# build/measure/scan, or SCAN_OUT.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

results=${MEMC_RESULTS:-build/memc/results/ihp-sg13g2/memc/base}
reports=${MEMC_REPORTS:-build/memc/reports/ihp-sg13g2/memc/base}
out=${SCAN_OUT:-build/measure/scan}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$pdk/sg13g2_sram/verilog
mkdir -p "$out"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# Paths given by the caller are relative to the caller's folder
caller=${OLDPWD:-$root}
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

# Netlist: given, the final one, or the newest after synthesis
netlist=${1:-${SCAN_NETLIST:-}}
if [ -n "$netlist" ]; then
  netlist=$(absolute "$netlist")
elif [ -f "$results/6_final.v" ]; then
  netlist=$results/6_final.v
else
  netlist=$(ls -t "$results"/[2-6]_*.v 2>/dev/null | head -1)
fi
[ -n "$netlist" ] || fail "no netlist with scan chains in $results, and none given"
[ -r "$netlist" ] || fail "netlist $netlist cannot be read"
echo "netlist: $netlist"

# Chain lengths from the report: a header, then one line a flop, "chain order instance", each chain's flops in
# order from 0; any other line fails the test
chains=${2:-${SCAN_CHAINS:-}}
if [ -n "$chains" ]; then
  chains=$(absolute "$chains")
else
  chains=$reports/scan_chains.txt
fi
if [ -r "$chains" ]; then
  echo "chain report: $chains"
  if ! lengths=$(python3 - "$chains" <<'EOF'
import re
import sys

orders = {}
problems = []
lines = open(sys.argv[1]).read().splitlines()
if not lines or lines[0].split() != ["chain", "order", "instance"]:
    problems.append("line 1: no header 'chain order instance'")
for number, text in enumerate(lines[1:], 2):
    match = re.fullmatch(r"(\d+) (\d+) (\S+)", text.strip())
    if not match:
        problems.append(f"line {number}: not understood: {text.strip()[:80]}")
        continue
    orders.setdefault(int(match.group(1)), []).append(int(match.group(2)))
if sorted(orders) != list(range(8)):
    problems.append(f"chains {sorted(orders)}, not 0 to 7")
for chain, listed in sorted(orders.items()):
    if listed != list(range(len(listed))):
        problems.append(f"chain {chain}: its flops are not numbered 0 to {len(listed) - 1} in order")
if problems:
    for problem in problems[:10]:
        print(problem, file=sys.stderr)
    sys.exit(1)
print(" ".join(str(len(orders[chain])) for chain in range(8)))
EOF
  ); then
    fail "chain report $chains cannot be read"
  fi
  read -r -a length_list <<< "$lengths"
  echo "reported lengths: ${length_list[*]}"
else
  echo "no chain report $chains: lengths are inferred only, and the test fails"
  length_list=()
fi

# Cell models: the kit's Liberty functions, less the cells that tb/models describes by hand (the clock gates,
# which Liberty gives as a state table, and the latch)
hand_models=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/*.v | tr '\n' ' ')
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; delete $hand_models; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "cell models: yosys failed, see $out/cells.log"
for cell in $(grep -o '^ *sg13g2_[a-z0-9_]*' "$netlist" | tr -d ' ' | sort -u); do
  grep -q "^module $cell(" "$out/cells.v" || grep -q "^module $cell " tb/models/*.v \
    || fail "no model of cell $cell"
done

# Bench, built for this netlist
name=$(basename "$netlist" .v)
obj=$out/obj_$name
echo "building the bench on $(basename "$netlist")"
if ! verilator --binary --timing -j "${NUM_CORES:-4}" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module memc_scan_tb -Mdir "$obj" -o memc_scan_sim \
    tb/models/pdk_models.vlt tb/memc_scan_tb.sv "$netlist" "$out/cells.v" tb/models/*.v \
    "$sram"/RM_IHPSG13_*_bm_bist.v "$sram"/*core_behavioral*.v > "$out/build_$name.log" 2>&1; then
  grep -m 10 '%Error' "$out/build_$name.log"
  fail "the bench did not build, see $out/build_$name.log"
fi

# Run
plusargs=()
for index in "${!length_list[@]}"; do
  plusargs+=("+length$index=${length_list[$index]}")
done
if [ ${#length_list[@]} -eq 0 ]; then
  # Without a report, room for chains as long as the netlist has flops
  longest=$(grep -c 'sg13g2_s\?dfr' "$netlist")
  plusargs+=("+longest=$longest")
fi
log=$out/run_$name.log
timeout 3600 "$obj/memc_scan_sim" "${plusargs[@]}" +seed="${SCAN_SEED:-1}" > "$log" 2>&1
code=$?
grep -v '^- ' "$log"
if [ $code -ne 0 ] || ! grep -q '^SCAN PASS$' "$log"; then
  grep -q '^SCAN FAIL' "$log" || echo "SCAN FAIL: the bench ended with code $code and no verdict"
  exit 1
fi
