#!/usr/bin/env bash
# Top-level bench with every tile at 3 lanes, on patched copies of the RTL, and
# the tile's refusal of the lane counts that the plan does not allow
set -euo pipefail
cd "$(dirname "$0")/.."

build="${1:-build/lanes}"
shift || true
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(+test=bank_timing +test=round_robin +test=unit_stride +test=gather +test=strided_scatter
        +test=narrow_unaligned +test=credits_tags +test=index_stream)
fi

rtl_dir="${RTL_DIR:-rtl}"
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lane_counts=(3)
refused_counts=(2 5)
run_seconds=120

threads="${THREADS:-4}"
if [ "$threads" -gt 4 ]; then
  threads=4
fi
make_jobs=$threads

mapfile -t rtl_files < <(jq -r '.files[]' designs/vlsu.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' designs/vlsu.json)
bench_top=$(jq -r '.bench.top' designs/vlsu.json)
timescale=$(jq -r '.bench.timescale' designs/vlsu.json)
model_files=(tb/models/*.sv)

if [ ! -f "$kit_cells" ]; then
  echo "lanes check: FAIL (no cell models at $kit_cells)"
  exit 1
fi

# A file is replaced only when its contents change, so that Verilator and
# make skip an unchanged build on a rerun.
place() {
  if cmp -s "$1" "$2"; then
    rm -f "$1"
  else
    mv "$1" "$2"
  fi
}

stage() {
  local lanes=$1
  local source="$build/lanes$lanes/source"
  local file
  local from
  for file in "${rtl_files[@]}" "${bench_files[@]}" "${model_files[@]}"; do
    from=$file
    if [[ $file == rtl/* ]]; then
      from="$rtl_dir/${file#rtl/}"
    fi
    mkdir -p "$(dirname "$source/$file")"
    cp "$from" "$source/$file.new" || return 1
    place "$source/$file.new" "$source/$file"
  done

  # LANES default of the tile, which the top does not override
  sed -E "s/^(  parameter int LANES = )[0-9]+$/\1$lanes/" "$rtl_dir/vlsu_tile.sv" > "$source/rtl/vlsu_tile.sv.new"
  if [ "$(grep -c "^  parameter int LANES = $lanes\$" "$source/rtl/vlsu_tile.sv.new")" -ne 1 ]; then
    echo "lanes $lanes: no LANES default to set in $rtl_dir/vlsu_tile.sv"
    return 1
  fi
  place "$source/rtl/vlsu_tile.sv.new" "$source/rtl/vlsu_tile.sv"
}

compile() {
  local lanes=$1
  local work
  work="$(realpath "$build")/lanes$lanes"
  local sources=()
  local file
  for file in "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}"; do
    sources+=("$work/source/$file")
  done

  verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -v "$kit_cells" "${sources[@]}" > "$work/verilate.log" 2>&1

  make -s -C "$work/obj" -f Vbench.mk -j "$make_jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$work/compile.log" 2>&1
}

# A lane count outside the plan must stop elaboration of the tile.
passed=0
failed=0
tile_files=()
mapfile -t tile_files < <(jq -r '.files[]' designs/vlsu_tile.json)
for lanes in "${refused_counts[@]}"; do
  stage "$lanes" || { echo "lanes $lanes  refusal FAIL  not staged"; failed=$((failed + 1)); continue; }
  sources=()
  for file in "${tile_files[@]}"; do
    sources+=("$build/lanes$lanes/source/$file")
  done
  status=0
  verilator --lint-only -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module vlsu_tile -v "$kit_cells" "${sources[@]}" \
    > "$build/lanes$lanes/refusal.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -q "LANES must be 3 or 4" "$build/lanes$lanes/refusal.log"; then
    echo "lanes $lanes  refusal PASS  elaboration stopped"
    passed=$((passed + 1))
  else
    echo "lanes $lanes  refusal FAIL  not refused (exit $status; $build/lanes$lanes/refusal.log)"
    failed=$((failed + 1))
  fi
done

# stage and build the allowed lane counts
declare -A build_ok
pids=()
for lanes in "${lane_counts[@]}"; do
  mkdir -p "$build/lanes$lanes"
  if ! stage "$lanes"; then
    build_ok[$lanes]=0
    continue
  fi
  compile "$lanes" &
  pids+=("$lanes:$!")
done

for entry in "${pids[@]}"; do
  lanes=${entry%%:*}
  if wait "${entry#*:}"; then
    build_ok[$lanes]=1
  else
    build_ok[$lanes]=0
    echo "lanes $lanes: build failed, see $build/lanes$lanes/verilate.log and compile.log"
  fi
done

# runs
for lanes in "${lane_counts[@]}"; do
  for plusargs in "${runs[@]}"; do
    name=${plusargs#+test=}
    name=${name// +/ }
    label=$(printf "lanes %s  %-18s" "$lanes" "$name")

    if [ "${build_ok[$lanes]}" != 1 ]; then
      echo "$label FAIL  not built"
      failed=$((failed + 1))
      continue
    fi

    log="$build/lanes$lanes/run_${name// /_}.log"
    status=0
    read -ra arguments <<< "$plusargs"
    (cd "$build/lanes$lanes/source" && timeout "$run_seconds" ../obj/bench +verilator+seed+1 "${arguments[@]}" +period_ns=1.111) \
      > "$log" 2>&1 || status=$?

    seed=$(sed -nE 's/^test .* seed ([0-9]+) .*/\1/p' "$log" | head -1)
    totals=$(sed -nE 's/^([0-9]+) requests, [0-9]+ completions, .* ([0-9]+) cycles$/\1 requests, \2 cycles/p' "$log" | head -1)
    figures=$(sed -nE 's/^FIGURE ([a-z0-9_]+) (.*)/\1 \2/p' "$log" | paste -sd, - | sed 's/,/, /g')
    first_error=$(grep -m1 '^ERROR' "$log" || true)

    # Only an explicit pass counts, so a crash, a time-out or a cut-off log fails.
    verdict=PASS
    reason=""
    if [ "$status" -eq 124 ]; then
      verdict=FAIL
      reason="time-out after $run_seconds s"
    elif [ "$status" -ne 0 ]; then
      verdict=FAIL
      reason="exit status $status"
    elif grep -q '^BENCH FAIL' "$log" || [ -n "$first_error" ]; then
      verdict=FAIL
      reason="BENCH FAIL"
    elif ! grep -q '^BENCH PASS$' "$log"; then
      verdict=FAIL
      reason="no BENCH PASS line"
    fi

    line="$label $verdict  seed ${seed:-?}"
    if [ -n "$totals" ]; then
      line="$line  $totals"
    fi
    if [ -n "$figures" ]; then
      line="$line  $figures"
    fi
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      line="$line  ($reason${first_error:+: $first_error}; $log)"
    fi
    echo "$line"
  done
done

echo "lanes check: $((passed + failed)) runs, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
