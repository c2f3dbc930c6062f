#!/usr/bin/env bash
# Check the Murphi protocol models with rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
threads=${THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur)" >&2
    exit 1
  fi
done

failed=0
summary=()
for source in "$root"/model/*.m; do
  name=$(basename "$source" .m)
  rumur --quiet --threads "$threads" --pack-state off --colour off \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    result="TIMEOUT after ${limit} s"
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    result="FAIL (exit $status, see $build/$name.log)"
  else
    result="pass"
  fi
  [ "$result" = pass ] || failed=1
  summary+=("$(printf '%-10s %-8s %12s states %6s s' "$name" "$result" "${states:-?}" "$seconds")")
done

if [ ${#summary[@]} -eq 0 ]; then
  echo "model: no models found" >&2
  exit 1
fi

printf '%s\n' "${summary[@]}"
exit "$failed"
