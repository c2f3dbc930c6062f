#!/usr/bin/env bash
# Runs the ECO's patch route (flow/top/eco_patch_route.tcl) and, when the
# router stops on DRT-1231 (a pin of a kept net without an access point),
# adds that pin to the list whose nets lose their wires and routes again,
# as the router's own advice for this error goes. The list starts from a
# committed seed of pins already met, so that a rebuild at the same thread
# count takes the route that passed. Gives up on any other error, on the
# same pin twice, or after TRIES tries.
#
# usage: eco_patch_retry.sh SEED PINS LOG TRIES -- command...
set -u
seed=$1 pins=$2 log=$3 tries=$4
shift 4
[ "$1" = "--" ] && shift
mkdir -p "$(dirname "$pins")"
grep -v '^#' "$seed" | sed '/^$/d' > "$pins"
for try in $(seq 1 "$tries"); do
  echo "eco-retry: try $try of $tries with $(wc -l < "$pins") listed pins"
  if "$@"; then
    exit 0
  fi
  [ -f "$log" ] || { echo "eco-retry: no log $log"; exit 1; }
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "eco-retry: the route failed without DRT-1231; see $log"
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "eco-retry: DRT-1231 again on the listed pin $pin"
    exit 1
  fi
  echo "eco-retry: DRT-1231 on $pin; its net loses its wires in the next try"
  printf '%s\n' "$pin" >> "$pins"
  mv "$log" "${log%.log}_try$try.log"
done
echo "eco-retry: still failing after $tries tries"
exit 1
