#!/usr/bin/env bash
# ===========================================================================
# run.sh : run every proof in this folder
# ===========================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
output=${1:-$here/../../build/formal}
export TMPDIR=/tmp

if ! command -v sby > /dev/null; then
  echo "FAIL sby not found"
  exit 1
fi

mkdir -p "$output"
cd "$here"

failed=0
count=0
for job in *.sby; do
  [ -e "$job" ] || continue
  name=${job%.sby}
  count=$((count + 1))
  sby -f -d "$output/$name" "$job" > "$output/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$output/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (sby exit $status, log $output/$name.log)"
    failed=$((failed + 1))
  fi
done

for job in equiv_*.sh; do
  [ -e "$job" ] || continue
  name=${job%.sh}
  count=$((count + 1))
  if ./"$job" "$output" > "$output/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (log $output/$name.log)"
    failed=$((failed + 1))
  fi
done

if [ $count -eq 0 ]; then
  echo "FAIL no proofs found"
  exit 1
fi

if [ $failed -ne 0 ]; then
  echo "FAIL $failed of $count proofs"
  exit 1
fi
echo "PASS $count proofs"
