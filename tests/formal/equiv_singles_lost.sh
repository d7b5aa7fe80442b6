#!/usr/bin/env bash
# ===========================================================================
# equiv_singles_lost.sh : single-loss count stuck bit, equivalence proof
# ===========================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
output=${1:-$root/build/formal}/equiv_singles_lost
mkdir -p "$output"
cd "$root"

# A candidate is queued only while the FIFO accepts and the queue has room,
# and neither changes later in the same cycle, so no loss can be counted
# ahead of a queued candidate. Each variant clears or sets bit 1 of the loss
# count where candidate c is queued, and is compared with the RTL.
prove() {
  local name=$1 candidate=$2 value=$3
  local copy=$output/$name.sv

  sed -e 's/^module ras_events (/module ras_events_variant (/' \
      -e "/if (accepting && pending_count_next != 3'(PENDING_DEPTH)) begin/a\\
          if (c == $candidate) singles_lost[1] = 1'b$value;" \
      rtl/ras_events.sv > "$copy"
  if ! grep -q "if (c == $candidate) singles_lost" "$copy"; then
    echo "FAIL $name: variant not written"
    return 2
  fi

  cat > "$output/$name.ys" <<YOSYS
read_slang --top ras_events --ignore-assertions rtl/sync_bit.sv rtl/reset_sync.sv rtl/ras_fifo.sv rtl/ras_events.sv
proc
flatten
memory_map
opt_clean
design -stash original
read_slang --top ras_events_variant --ignore-assertions rtl/sync_bit.sv rtl/reset_sync.sv rtl/ras_fifo.sv $copy
proc
flatten
memory_map
opt_clean
design -stash variant
design -copy-from original -as gold ras_events
design -copy-from variant -as gate ras_events_variant
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS
  yosys -q -l "$output/$name.log" -s "$output/$name.ys" > /dev/null 2>&1
}

failed=0

# bit 1 held at 0 where candidate 2 or 3 is queued: equivalent
for candidate in 2 3; do
  if prove stuck0_c$candidate $candidate 0 && grep -q "Equivalence successfully proven" "$output/stuck0_c$candidate.log"; then
    echo "PASS stuck0_c$candidate equivalent"
  else
    echo "FAIL stuck0_c$candidate not proven (log $output/stuck0_c$candidate.log)"
    failed=$((failed + 1))
  fi
done

# bit 1 held at 1 changes the count, which the same check must find
if prove stuck1_c3 3 1; then
  echo "FAIL stuck1_c3 proven equivalent, so the check cannot fail"
  failed=$((failed + 1))
elif grep -q "unproven" "$output/stuck1_c3.log"; then
  echo "PASS stuck1_c3 differs"
else
  echo "FAIL stuck1_c3 did not run (log $output/stuck1_c3.log)"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "FAIL $failed checks"
  exit 1
fi
echo "PASS singles_lost bit 1 is 0 wherever a candidate is queued"
