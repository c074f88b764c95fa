#!/bin/bash
# The grade's ECO selection (flow/scripts/eco_keep.py) on round logs from tests/cases: it keeps the input of a
# round that made setup worse (run 020's first round), the output of a better round, and stops on a log without
# its routed figures or without hold at fast.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run_eco_keep.sh BUILD_DIR}
cases=$root/tests/cases
rm -rf "$build"
mkdir -p "$build"
for name in in out; do
  for suffix in .odb _slow.spef _fast.spef; do
    echo "$name" > "$build/$name$suffix"
  done
done
status=0
expect_kept() {
  local log=$1 expected=$2
  rm -f "$build"/kept*
  if ! python3 "$root/flow/scripts/eco_keep.py" --dir "$build" --log "$cases/$log" --input in --output out --kept kept; then
    echo "FAIL: $log: eco_keep.py stopped"
    status=1
    return
  fi
  for suffix in .odb _slow.spef _fast.spef; do
    if [ "$(cat "$build/kept$suffix" 2>/dev/null)" != "$expected" ]; then
      echo "FAIL: $log: kept$suffix is not the round's $expected"
      status=1
      return
    fi
  done
  echo "PASS: $log keeps the round's $expected"
}
expect_stop() {
  local log=$1
  if python3 "$root/flow/scripts/eco_keep.py" --dir "$build" --log "$cases/$log" --input in --output out --kept kept; then
    echo "FAIL: $log: eco_keep.py did not stop"
    status=1
  else
    echo "PASS: $log stops the stage"
  fi
}
expect_kept eco_keep_worse_round.log in
expect_kept eco_keep_better_round.log out
expect_stop eco_keep_unfinished_round.log
expect_stop eco_keep_no_hold.log
exit $status
