#!/usr/bin/env bash
# Checks that a completion taken on hc_ before its descriptor is taken on hrd_ is dropped as a stray
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

build=build/formal/stray_window
rm -rf "$build"
mkdir -p "$build"
python3 tests/formal/stray_window/prepare.py --out "$build/sources" || exit 1
cp tests/formal/stray_window/stray_window.sby "$build/"

cd "$build"
status=0
for task in window prove reach; do
  sby -f stray_window.sby $task >$task.log 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL: $task did not pass"
    status=1
  fi
done
cd ../../..

for task in window prove reach; do
  grep -E "failed assertion|reached cover|DONE" "$build/$task.log"
done
if [ $status -ne 0 ]; then
  echo "FAIL: a completion is matched against a descriptor not outstanding at its first beat, or a genuine one is not matched"
  exit 1
fi
echo "PASS: a first beat is matched exactly when its descriptor was taken before it, proved with PDR"
