#!/usr/bin/env bash
# Cross-kit comparison: the bench runs with +log=1 on the IHP netlist and on the sky130 reference netlist, with
# the same runs and clock periods, and scripts/crosskit_compare.py compares the two transaction logs.
#   scripts/crosskit.sh                                  the runs below
#   scripts/crosskit.sh "+case=noise +stall=1 +seed=4"   the given runs
# IHP_NETLIST and SKY130_NETLIST replace the netlists, CROSSKIT_PERIOD_NS the clk period (default: the first
# clock of design.json) and CROSSKIT_OUT the output folder (build/verif/crosskit). The PDK is found through
# PDK_ROOT.
set -u
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
out=${CROSSKIT_OUT:-build/verif/crosskit}
# the signed-off variant's final netlist (eco, the repair of the routed base), else the synthesized one
ihp_results=build/memc/results/ihp-sg13g2/memc
if [ -z "${IHP_NETLIST:-}" ]; then
  if [ -f "$ihp_results/eco/6_final.v" ]; then
    IHP_NETLIST=$ihp_results/eco/6_final.v
  else
    IHP_NETLIST=$ihp_results/base/1_2_yosys.v
  fi
fi
SKY130_NETLIST=${SKY130_NETLIST:-build/memc_sky130/memc.v}
period_ns=${CROSSKIT_PERIOD_NS:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}

runs=("+case=workload" "+case=workload +stall=1 +seed=1")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

ihp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sky130_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sky130_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sky130_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

for f in "$IHP_NETLIST" "$SKY130_NETLIST" "$ihp_lib" "$sky130_lib" "$sky130_cells/sky130_fd_sc_hd.v" \
    "$sky130_cells/primitives.v"; do
  [ -f "$f" ] || { echo "CROSSKIT FAIL: missing $f"; exit 1; }
done
echo "IHP netlist:    $IHP_NETLIST"
echo "sky130 netlist: $SKY130_NETLIST"
echo "clk period $period_ns ns"

mkdir -p "$out/ihp" "$out/sky130"

# IHP cells: Liberty functions, except the clock gate and latch cells, whose models are written by hand
ihp_cells=$out/ihp/cells.v
hand_written=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/*.v | tr '\n' ' ')
if ! TMPDIR=/tmp yosys -q -l "$out/ihp/cells.log" -p "read_liberty -ignore_miss_func $ihp_lib; \
    delete $hand_written; write_verilog -noattr $ihp_cells" > /dev/null 2>&1; then
  echo "CROSSKIT FAIL: Yosys could not write the IHP cell models (see $out/ihp/cells.log)"
  exit 1
fi
ihp_sources=(
  "$IHP_NETLIST"
  "$ihp_cells"
  tb/models/*.v
  "$ihp_sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# sky130: the memory instances get VERBOSE 0, which stops their model printing every access
sky130_netlist=$out/sky130/memc.v
if ! python3 - "$SKY130_NETLIST" "$sky130_netlist" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"^(\s*)(sky130_sram_\w+)(\s+)(?!#)", r"\1\2 #(.VERBOSE(0))\3", text, flags=re.M)
if count == 0:
    sys.exit("no sky130 memory instance found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
print("%d memory instances with VERBOSE 0" % count)
PYTHON
then
  echo "CROSSKIT FAIL: could not prepare the sky130 netlist"
  exit 1
fi

# sky130 cells: the kit's models, except the sequential cells. Verilator evaluates the kit's sequential
# primitives (UDP tables) without nonblocking updates, so that a value passes through a chain of flops on one
# clock edge; these cells take their Liberty functions instead, and the clock gate, which has none, the model
# written here. The replacements come first, so that Verilator keeps them over the kit's modules of the same name.
if ! TMPDIR=/tmp yosys -q -l "$out/sky130/cells.log" -p "read_liberty -ignore_miss_func $sky130_lib; \
    write_verilog -noattr $out/sky130/liberty.v" > /dev/null 2>&1; then
  echo "CROSSKIT FAIL: Yosys could not write the sky130 cell models (see $out/sky130/cells.log)"
  exit 1
fi
cat > "$out/sky130/clock_gate.v" <<'VERILOG'
// Clock gate: a latch of GATE | SCE, transparent while CLK is low, and GCLK = CLK & latch
module sky130_fd_sc_hd__sdlclkp_1 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
VERILOG
sky130_sequential=$out/sky130/sequential.v
if ! python3 - "$sky130_lib" "$out/sky130/liberty.v" "$out/sky130/clock_gate.v" "$sky130_netlist" \
    "$sky130_sequential" <<'PYTHON'
import re
import sys

lib_path, liberty_path, clock_gate_path, netlist_path, output_path = sys.argv[1:]
sequential = set()
for cell in re.split(r"\n\s*cell\s*\(\s*\"?", open(lib_path).read())[1:]:
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", cell) or "clock_gating_integrated_cell" in cell:
        sequential.add(re.match(r"\w+", cell).group(0))
models = {}
for match in re.finditer(r"^module (\w+)\(.*?^endmodule\n", open(liberty_path).read(), re.S | re.M):
    if match.group(1) in sequential:
        models[match.group(1)] = match.group(0)
clock_gate = open(clock_gate_path).read()
written = set(re.findall(r"^module (\w+)", clock_gate, re.M))
used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", open(netlist_path).read(), re.M))
missing = sorted(name for name in used & sequential if name not in models and name not in written)
if missing:
    sys.exit("sequential cells without a model: " + " ".join(missing))
with open(output_path, "w") as stream:
    for name in sorted(models):
        stream.write(models[name])
    stream.write(clock_gate)
print("sequential cells of the netlist, modelled from Liberty or here: %s" % " ".join(sorted(used & sequential)))
PYTHON
then
  echo "CROSSKIT FAIL: could not write the sky130 sequential cell models"
  exit 1
fi
sky130_sources=(
  "$sky130_sequential"
  "$sky130_netlist"
  "$sky130_cells/primitives.v"
  "$sky130_cells/sky130_fd_sc_hd.v"
  "$sky130_sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$sky130_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)

# Unknown values, the memory models' X between the clock edge and their data among them, become random
# values, and every variable starts random, so that nothing unknown reaches a port unnoticed.
build() {
  local kit=$1
  shift
  echo "building the bench on the $kit netlist"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-assign unique --x-initial unique \
      +define+FUNCTIONAL +define+UNIT_DELAY= --top-module memc_tb -Mdir "$out/$kit/obj" -o memc_tb_sim \
      tb/memc_tb.sv "$@" > "$out/$kit/build.log" 2>&1; then
    grep -m 10 '%Error' "$out/$kit/build.log"
    echo "CROSSKIT FAIL: the $kit build failed (see $out/$kit/build.log)"
    return 1
  fi
}

build ihp "${ihp_sources[@]}" || exit 1
build sky130 "${sky130_sources[@]}" || exit 1
replaced=$(grep -o "Duplicate declaration of module: '[A-Za-z0-9_]*'" "$out/sky130/build.log" | sort -u | wc -l)
echo "$replaced of $(grep -c '^module' "$sky130_sequential") sequential cell models replace the kit's in the sky130 build"

# runs
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g')
  for kit in ihp sky130; do
    log=$out/$kit/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 1800 "$out/$kit/obj/memc_tb_sim" +verilator+rand+reset+2 +verilator+seed+1 $run +log=1 \
      +period_ns="$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    printf '%-7s %-36s exit %d, %6.1f s, %7d transactions, last line: %s\n' "$kit" "$name" "$code" "$seconds" \
      "$(grep -c '^LOG ' "$log")" "$last"
  done
  if python3 scripts/crosskit_compare.py "$out/ihp/$name.log" "$out/sky130/$name.log"; then
    echo "run $name: CROSSKIT PASS"
  else
    echo "run $name: CROSSKIT FAIL"
    failed=$((failed + 1))
  fi
done
if [ $failed -eq 0 ]; then
  echo "CROSSKIT PASS: ${#runs[@]} runs"
else
  echo "CROSSKIT FAIL: $failed of ${#runs[@]} runs"
fi
[ $failed -eq 0 ]
