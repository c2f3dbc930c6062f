#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus; any other outcome than a clean pass fails
set -u
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
build="${BUILD_DIR:-build}/reset_x"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

files=("$rtl_dir/vlsu_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = vlsu_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.sv "$cell_models" tests/vlsu_reset_x_tb.sv)

if ! iverilog -g2012 -o "$build/sim.vvp" -s vlsu_reset_x_tb "${files[@]}" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "reset X check: FAIL (Icarus cannot compile the design)"
  exit 1
fi

vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
status=$?
cat "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q "^X CHECK PASS$" "$build/sim.log"; then
  echo "reset X check: FAIL"
  exit 1
fi
echo "reset X check: PASS"
