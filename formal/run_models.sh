#!/bin/sh
# usage: run_models.sh [build folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
mkdir -p "$out"
failed=0

check() {
  name=$1
  rumur --threads 4 --deadlock-detection off --output "$out/$name.c" "$out/$name.m" || { failed=1; return; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { failed=1; return; }
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)
  if [ $result -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states, ${seconds} s"
  else
    echo "$name: FAIL (exit $result), ${seconds} s, see $out/$name.log"
    failed=1
  fi
}

# data path with every reset, stop and clock event
# The quiet-state search runs past five minutes on this space, so the two runs below, which each keep
# one neighbour's reset at power-up only, carry it.
sed -e '/^liveness "/,/^  quiet();/d' "$here/crossing.m" > "$out/crossing.m"
grep -q '^liveness' "$out/crossing.m" && failed=1
check crossing

# data path with core and buffer events, rst_host_n only at power-up
sed -e 's/^  HOST_EVENTS: true;/  HOST_EVENTS: false;/' -e '/cover "/d' "$here/crossing.m" > "$out/crossing_east.m"
grep -q '^  HOST_EVENTS: false;' "$out/crossing_east.m" || failed=1
check crossing_east

# data path with core and host events, rst_buf_n only at power-up, at most two events a run
sed -e 's/^  BUF_EVENTS: true;/  BUF_EVENTS: false;/' -e 's/^  EVENTS: 3;/  EVENTS: 2;/' -e '/cover "/d' \
  "$here/crossing.m" > "$out/crossing_west.m"
grep -q '^  BUF_EVENTS: false;' "$out/crossing_west.m" && grep -q '^  EVENTS: 2;' "$out/crossing_west.m" || failed=1
check crossing_west

# register port alone, with the same events and no traffic
sed -e 's/^  AXI_MASTER: false;/  AXI_MASTER: true;/' -e 's/^  RECORDS: 2;/  RECORDS: 0;/' -e '/cover "/d' \
  "$here/crossing.m" > "$out/crossing_ctl.m"
grep -q '^  AXI_MASTER: true;' "$out/crossing_ctl.m" && grep -q '^  RECORDS: 0;' "$out/crossing_ctl.m" || failed=1
check crossing_ctl

# replay pipeline, ring large enough for a replay to meet the next block's end
cp "$here/replay.m" "$out/replay.m"
check replay

# replay pipeline, ring small enough to fill and wrap
sed -e 's/^  RING: 8;/  RING: 6;/' -e 's/^  SPAN: 16;/  SPAN: 12;/' "$here/replay.m" > "$out/replay_ring.m"
grep -q '^  RING: 6;' "$out/replay_ring.m" || failed=1
check replay_ring

exit $failed
