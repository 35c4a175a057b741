#!/usr/bin/env bash
# Full 720p workload on the RTL, outside CI: writes the stream of a few frames of 160 x 90 blocks from the reference
# model (model/gen_720p.py), the first of them on the reset configuration, builds the bench tb/memc_tb.sv with
# Verilator from the sources and options of scripts/sim_bench.sh (with case capacities to fit and --x-initial-edge,
# see the build step), runs it with sources and sinks always ready and one simulation thread, lets the bench compare
# every vout_ word and pix_ beat, and reports the clk cycles of each input frame against the budget of 2.0 M.
#
#   scripts/bench_720p.sh [--out DIR] [--seed N] [--frames N] [--case DIR] [--timeout S] [--no-x-initial-edge]
#
#   --out DIR      build folder (default build/bench-720p, or MEMC_720P_OUT); the case goes to DIR/case
#   --seed N       seed of the pictures (default 720)
#   --frames N     frames in the stream, at least 2 (default 3)
#   --case DIR     run on this case folder instead of writing one
#   --timeout S    limit of the simulation in seconds (default 3600)
#   --no-x-initial-edge   build without Verilator's --x-initial-edge (see the build step below)
#
# Exits 0 only if the bench passes, every frame's figures are read and every frame takes at most the budget.
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
out=${MEMC_720P_OUT:-build/bench-720p}
seed=720
frames=3
case_dir=
timeout_seconds=3600
budget=2000000
initial_edge=--x-initial-edge
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --frames) frames=$2; shift 2 ;;
    --case) case_dir=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --no-x-initial-edge) initial_edge=; shift ;;
    *) sed -n '2,16p' "$0" >&2; exit 2 ;;
  esac
done

summary() {
  echo "bench-720p: $*" | tee -a "$out/result.txt"
}

mkdir -p "$out"
: > "$out/result.txt"
for tool in verilator timeout "$PYTHON"; do
  if ! command -v "$tool" > /dev/null; then
    summary "FAIL: $tool not found"
    exit 1
  fi
done
run_start=$(date +%s)

# stream and expected outputs
source_name="case $case_dir"
if [ -z "$case_dir" ]; then
  case_dir=$(realpath -m "$out/case")
  source_name="seed $seed"
  echo "writing $frames frames of seed $seed into $case_dir"
  if ! "$PYTHON" model/gen_720p.py --out "$case_dir" --seed "$seed" --frames "$frames" > "$out/generate.log" 2>&1; then
    tail -20 "$out/generate.log"
    summary "FAIL: the generator failed (see $out/generate.log)"
    exit 1
  fi
  cat "$out/generate.log"
fi
case_dir=$(realpath -m "$case_dir")
for f in meta.hex tile.hex vin.hex vout.hex pix.hex; do
  if [ ! -s "$case_dir/$f" ]; then
    summary "FAIL: $case_dir/$f missing or empty"
    exit 1
  fi
done
generate_end=$(date +%s)

# bench capacities: the next power of two above each count of meta.hex (tile beats, vin and vout words, pix beats)
mapfile -t counts < <(grep -v '^//' "$case_dir/meta.hex" | head -5)
for count in "${counts[@]}"; do
  if ! [[ $count =~ ^[0-9a-fA-F]{1,8}$ ]]; then
    summary "FAIL: $case_dir/meta.hex: count '$count' is not a hexadecimal number"
    exit 1
  fi
done
if [ ${#counts[@]} -ne 5 ]; then
  summary "FAIL: $case_dir/meta.hex has fewer than five counts"
  exit 1
fi
depth() {
  local depth=1
  while [ $depth -le "$1" ]; do
    depth=$((depth * 2))
  done
  echo $depth
}
vin_count=$((16#${counts[1]}))
vout_count=$((16#${counts[2]}))
tile_depth=$(depth $((16#${counts[0]})))
vector_depth=$(depth $((vin_count > vout_count ? vin_count : vout_count)))
pix_depth=$(depth $((16#${counts[3]})))

# design files, as scripts/sim_bench.sh takes them from design.json
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t files < <("$PYTHON" -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
files+=(tb/models/*.v "$sram"/RM_IHPSG13_*_bm_bist.v "$sram"/*core_behavioral*.v)
sources=()
for f in tb/models/*.vlt; do
  [ -f "$f" ] && sources+=("$f")
done
declare -A seen=()
for f in "${files[@]}"; do
  if [ ! -f "$f" ]; then
    summary "FAIL: missing design file $f"
    exit 1
  fi
  key=$(realpath "$f")
  [ -n "${seen[$key]:-}" ] && continue
  seen[$key]=1
  sources+=("$f")
done

# --x-initial-edge: Verilator starts every variable at zero without an event, so the first reset, held from time
# zero, gives no falling edge of the synchronized reset. Flops with an asynchronous reset behind a clock gate that
# is off during reset, such as the pending configuration set, would then keep zero instead of their reset values,
# and a stream without a configuration packet would never start. The option gives the X-to-0 edge at time zero
# that a four-state simulator gives, so these flops take their reset values as in the hardware.
obj=$out/obj
echo "building the bench from ${#sources[@]} design files (tile $tile_depth, vectors $vector_depth, pix $pix_depth)"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-ZERODLY ${initial_edge:+"$initial_edge"} \
    +define+FUNCTIONAL -GTILE_DEPTH="$tile_depth" -GVECTOR_DEPTH="$vector_depth" -GPIX_DEPTH="$pix_depth" \
    --top-module memc_tb -Mdir "$obj" -o memc_tb_sim tb/memc_tb.sv "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  summary "FAIL: the bench did not build (see $out/build.log)"
  exit 1
fi
build_end=$(date +%s)

# run: one simulation thread, sources and sinks always ready
log=$out/run.log
echo "running the bench on $case_dir (limit $timeout_seconds s), log $log"
timeout "$timeout_seconds" "$obj/memc_tb_sim" +case=720p +casedir="$case_dir" +frametimes=1 +period_ns=8.333 \
  > "$log" 2>&1
code=$?
sim_end=$(date +%s)
sim_seconds=$((sim_end - build_end))
if [ $code -eq 124 ]; then
  summary "FAIL: time-out after $timeout_seconds s (see $log)"
  exit 1
fi

# verdict and figures
"$PYTHON" - "$log" "$case_dir/meta.hex" "$code" "$budget" "$source_name" "$sim_seconds" \
    "$((generate_end - run_start))" "$((build_end - generate_end))" "$((sim_end - run_start))" \
    >> "$out/result.txt" <<'EOF'
import re
import sys

log_path, meta_path, code, budget, source_name = sys.argv[1:6]
sim_seconds, generate_seconds, build_seconds, total_seconds = sys.argv[6:]
code, budget = int(code), int(budget)
text = open(log_path, errors="replace").read()
lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
meta = [int(line, 16) for line in open(meta_path) if not line.startswith("//")]
tile_count, vin_count, vout_count, pix_count, frame_count = meta[:5]
blocks = meta[5:5 + frame_count]
times = f"simulation {sim_seconds} s, generation {generate_seconds} s, build {build_seconds} s, total {total_seconds} s"


def fail(reason):
    print(f"bench-720p: FAIL: {reason}; {times}")
    sys.exit(1)


failure = re.search(r"^BENCH FAIL: .*$", text, re.M)
if failure:
    fail(failure.group(0))
if code != 0:
    fail(f"the simulation exited with code {code}, last line: {lines[-1] if lines else 'none'}")
if not lines or lines[-1] != "BENCH PASS":
    fail(f"no BENCH PASS line at the end, last line: {lines[-1] if lines else 'none'}")
compared = re.search(r"memc_tb: case \S+: (\d+) tile beats and (\d+) vin words sent, (\d+) vout words and (\d+) pix "
                     r"beats compared", text)
if not compared:
    fail("no line with the compared counts")
if tuple(map(int, compared.groups())) != (tile_count, vin_count, vout_count, pix_count):
    fail(f"compared counts {compared.groups()} differ from meta.hex {meta[:4]}")
rows = {}
for match in re.finditer(r"^FRAME (\d+) blocks (\d+) first_tile (-?\d+) vout_first (-?\d+) vout_last (-?\d+) "
                         r"pix_last (-?\d+)$", text, re.M):
    frame, count, first_tile, vout_first, vout_last, pix_last = map(int, match.groups())
    rows[frame] = (count, first_tile, vout_first, vout_last, pix_last)
if sorted(rows) != list(range(frame_count)):
    fail(f"FRAME lines for frames {sorted(rows)}, expected 0 to {frame_count - 1}")
print(f"{'frame':>5} {'blocks':>6} {'first tile':>10} {'first vout':>10} {'last vout':>10} {'last pix':>10} "
      f"{'field pair':>10} {'frame':>10} {'budget':>8}")
previous_end = 0
periods = []
over = []
for frame in range(frame_count):
    count, first_tile, vout_first, vout_last, pix_last = rows[frame]
    if count != blocks[frame] or min(first_tile, vout_first, vout_last, pix_last) < 0:
        fail(f"frame {frame}: figures missing or inconsistent: {rows[frame]}")
    end = max(vout_last, pix_last)
    # cycles of the input frame: from the end of the frame before (or the reset release) to the frame's last beat
    period = end - previous_end
    field_pair = vout_last - vout_first
    periods.append(period)
    share = 100.0 * period / budget
    if period > budget:
        over.append(frame)
    print(f"{frame:>5} {count:>6} {first_tile:>10} {vout_first:>10} {vout_last:>10} {pix_last:>10} {field_pair:>10} "
          f"{period:>10} {share:>7.1f}%")
    previous_end = end
figures = ", ".join(f"{period:,}" for period in periods)
summary = (f"{frame_count} frames of {blocks[0]} blocks, {source_name}, {vout_count} vout words and {pix_count} pix "
           f"beats compared; clk cycles per input frame {figures} (budget {budget:,})")
if over:
    fail(f"frames {over} over the budget; {summary}")
print(f"bench-720p: PASS: {summary}; {times}")
EOF
verdict=$?
if ! grep -q '^bench-720p: ' "$out/result.txt"; then
  summary "FAIL: the result was not parsed (see $log)"
  verdict=1
fi
cat "$out/result.txt"
exit $verdict
