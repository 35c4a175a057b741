#!/usr/bin/env bash
# Verilator builds of the RTL with the IHP wrappers, the cell models of tb/models and the kit's SRAM models.
#
#   scripts/sim_rtl.sh [-o DIR] kit              compile the IHP wrapper set alone
#   scripts/sim_rtl.sh [-o DIR] lint             lint the whole RTL, top module memc
#   scripts/sim_rtl.sh [-o DIR] run TB.sv [...]  build a testbench (its module named as its file) with the
#                                                whole RTL and run it; further arguments go to the simulation
#   scripts/sim_rtl.sh files                     print the source list
#
# DIR defaults to build/sim_rtl. The PDK is found through PDK_ROOT.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sim_rtl
if [ "${1:-}" = "-o" ]; then
  out=$2
  shift 2
fi
mode=${1:-}
shift || true

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for f in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$f" ] || { echo "missing $f" >&2; exit 1; }
done

# Sources
kit_files=(
  "$root"/rtl/kit/ihp/*.sv
  "$root"/tb/models/*.v
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
rtl_files=("$root"/rtl/memc*.sv)
flags=(
  --timing
  --assert
  +define+FUNCTIONAL
  --timescale 1ns/1ps
  -Wno-PINCONNECTEMPTY
  "$root/tb/models/pdk_models.vlt"
)
threads=(-j 4)

mkdir -p "$out"
case "$mode" in
  kit)
    verilator --lint-only -Wall -Wno-MULTITOP "${flags[@]}" "${kit_files[@]}"
    echo "kit wrappers: compiled"
    ;;
  lint)
    verilator --lint-only -Wall --top-module memc "${flags[@]}" "${kit_files[@]}" "${rtl_files[@]}"
    echo "memc: lint clean"
    ;;
  run)
    tb=${1:?testbench file}
    shift
    top=$(basename "$tb")
    top=${top%.*}
    verilator --binary "${threads[@]}" -Wno-fatal --top-module "$top" --Mdir "$out/obj_$top" \
      "${flags[@]}" "$tb" "${kit_files[@]}" "${rtl_files[@]}" > "$out/build_$top.log" 2>&1 ||
      { tail -40 "$out/build_$top.log" >&2; exit 1; }
    "$out/obj_$top/V$top" "$@"
    ;;
  files)
    printf '%s\n' "${kit_files[@]}" "${rtl_files[@]}"
    ;;
  *)
    sed -n '2,10p' "$0" >&2
    exit 2
    ;;
esac
