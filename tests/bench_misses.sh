#!/usr/bin/env bash
# Bench runs that fail on the present RTL and are listed as open (README,
# "What is closed and what is open"; signoff/pending), built with Verilator
# outside the sign-off command. Exit 1 while any of them fails.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${1:-build/bench_misses}"
runs=(+test=kept_bank_spread)
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"
work="$(realpath "$build")"

sources=(tb/models/*.sv)
mapfile -t -O ${#sources[@]} sources < <(jq -r '.files[]' designs/vlsu.json)
mapfile -t -O ${#sources[@]} sources < <(jq -r '.bench.files[]' designs/vlsu.json)

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module vlsu_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -v "$kit_cells" "${sources[@]}" > "$work/verilate.log" 2>&1 ||
   ! make -s -C "$work/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
    > "$work/compile.log" 2>&1; then
  echo "bench misses: FAIL (not built; $work/verilate.log, $work/compile.log)"
  exit 2
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=${plusargs#+test=}
  log="$work/run_$name.log"
  read -ra arguments <<< "$plusargs"
  timeout 600 "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns=1.111 > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log"; then
    echo "$name  PASS"
  else
    failed=$((failed + 1))
    echo "$name  FAIL  $(grep -m1 '^ERROR' "$log" || echo 'no BENCH PASS line')"
  fi
done
echo "bench misses: $failed of ${#runs[@]} runs fail"
[ "$failed" -eq 0 ]
