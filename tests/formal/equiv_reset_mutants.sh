#!/usr/bin/env bash
# ===========================================================================
# equiv_reset_mutants.sh : control mutants 91, 93 and 98 under reset rules
# ===========================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
output=${1:-$root/build/formal}/equiv_reset_mutants
mkdir -p "$output"
cd "$root"

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

started=$(date +%s)

# ---------------------------------------------------------------------------
# Variants
# ---------------------------------------------------------------------------

# Each copy renames the module and makes exactly one change, which must be
# found in it, and must differ from the RTL in those two lines only.
quote() {
  printf '%s' "$1" | sed -e 's/[][\/.*^$&]/\\&/g'
}

variant() {
  local copy=$1 source=$2 module=$3 old=$4 new=$5
  local count

  sed -e "s/^module $module\$/module ${module}_variant/" \
      -e "s/^module $module (/module ${module}_variant (/" \
      -e "s/$(quote "$old")/$(quote "$new")/" "$source" > "$output/$copy"
  count=$(diff "$source" "$output/$copy" | grep -c '^>')
  if [ "$count" -ne 2 ] || ! grep -qF -- "$new" "$output/$copy"; then
    echo "FAIL $copy: variant not written ($count lines changed)"
    exit 1
  fi
}

variant ras_fifo_91.sv rtl/ras_fifo.sv ras_fifo \
  'if (!run_request && !acknowledge_synced) begin' \
  'if (!run_request && acknowledge_synced) begin'
variant ras_fifo_93.sv rtl/ras_fifo.sv ras_fifo \
  'run_request <= write_cleared && !acknowledge_synced;' \
  "run_request <= write_cleared && !1'b0;"
variant tracker_98.sv rtl/tracker.sv tracker \
  "event_valid[0] <= 1'b0;" \
  'event_valid[0] <= sent_valid;'
variant ras_events_variant.sv rtl/ras_events.sv ras_events \
  '  ras_fifo u_fifo (' \
  '  ras_fifo_variant u_fifo ('

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

# ras_job name mutant mode min_reset start zero_data sby_mode depth engine
#   mode 0: lemmas on the RTL alone, 1: pair with the lemmas assumed,
#   2: ports only. min_reset in units of 1/8 clk period (210 = 30 ns).
#   start 0: any common state, 1: idle handshake, 2: running FIFO.
ras_job() {
  local name=$1 mutant=$2 mode=$3 min=$4 start=$5 zero=$6 sby_mode=$7 depth=$8 engine=$9

  cat > "$output/$name.sby" <<SBY
[options]
mode $sby_mode
$([ "$depth" != - ] && echo "depth $depth")

[engines]
$engine

[script]
read_slang --top reset_equiv_ras -G MUTANT=$mutant -G MODE=$mode -G MIN_RESET=$min -G START=$start -G ZERO_DATA=$zero reset_equiv_models.sv reset_sync.sv ras_fifo.sv ras_events.sv ras_fifo_variant.sv ras_events_variant.sv reset_equiv_ras.sv
setundef -anyseq w:*.first_stage %ci1
select -assert-count 27 t:\$anyseq
proc
memory_map
dffunmap
techmap -map reset_equiv_ticks.v t:\$dff
opt_clean

[files]
$here/reset_equiv_models.sv
$root/rtl/reset_sync.sv
$root/rtl/ras_fifo.sv
$root/rtl/ras_events.sv
ras_fifo_variant.sv $output/ras_fifo_$mutant.sv
$output/ras_events_variant.sv
$here/reset_equiv_ras.sv
$here/reset_equiv_ticks.v
SBY
}

tracker_job() {
  local name=$1 min=$2 sby_mode=$3 depth=$4

  cat > "$output/$name.sby" <<SBY
[options]
mode $sby_mode
depth $depth

[engines]
smtbmc yices

[script]
read_slang --top reset_equiv_tracker -G MIN_RESET=$min stash_pkg.sv reset_equiv_models.sv clock_gate.sv tx_sched.sv tracker.sv tracker_variant.sv reset_equiv_tracker.sv
proc
memory_map
dffunmap
techmap -map reset_equiv_ticks.v t:\$dff
opt_clean

[files]
$root/rtl/stash_pkg.sv
$here/reset_equiv_models.sv
$root/rtl/clock_gate.sv
$root/rtl/tx_sched.sv
$root/rtl/tracker.sv
tracker_variant.sv $output/tracker_98.sv
$here/reset_equiv_tracker.sv
$here/reset_equiv_ticks.v
SBY
}

# Structural proof of the two trackers, registers matched by name, with
# event_valid[0] left unmatched
cat > "$output/98_structure.ys" <<YOSYS
read_slang --top tracker rtl/stash_pkg.sv $here/reset_equiv_models.sv rtl/clock_gate.sv rtl/tracker.sv
proc
flatten
memory_map
dffunmap
opt_clean
design -stash original
read_slang --top tracker_variant rtl/stash_pkg.sv $here/reset_equiv_models.sv rtl/clock_gate.sv $output/tracker_98.sv
proc
flatten
memory_map
dffunmap
opt_clean
design -stash variant
design -copy-from original -as gold tracker
design -copy-from variant -as gate tracker_variant
equiv_make -blacklist $output/98_blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
YOSYS
echo 'event_valid[0]' > "$output/98_blacklist.txt"

# Mutant 98
tracker_job 98_reset_rule 25 prove 4
tracker_job 98_one_edge   1  bmc   6

# Mutant 93
ras_job 93_lemma 93 0 210 0 0 prove 50 "smtbmc yices"
ras_job 93_pair  93 1 210 0 0 prove -  "abc pdr"
ras_job 93_short 93 0 14  1 0 bmc   40 "smtbmc yices"

# Mutant 91
ras_job 91_power_up 91 2 210 0 1 bmc   80 "abc bmc3"
ras_job 91_lemma    91 0 210 1 0 prove 50 "smtbmc yices"
ras_job 91_pair     91 1 210 1 0 prove -  "abc pdr"
ras_job 91_short    91 0 14  2 0 bmc   20 "smtbmc yices"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# At most four solver processes at once. A k-induction job runs its base
# case and induction side by side, so it counts twice.
limit=${JOB_TIMEOUT:-300}
declare -A weight
running=0

reap() {
  local pid
  for pid in "${!weight[@]}"; do
    if ! kill -0 "$pid" 2> /dev/null; then
      running=$((running - weight[$pid]))
      unset "weight[$pid]"
    fi
  done
}

launch() {
  local name=$1 slots=$2 pid
  while [ $((running + slots)) -gt 4 ]; do
    wait -n 2> /dev/null
    reap
  done
  if [ "$name" = 98_structure ]; then
    timeout "$limit" yosys -q -l "$output/$name.log" -s "$output/$name.ys" > /dev/null 2>&1 &
  else
    timeout "$limit" sby -f -d "$output/$name" "$output/$name.sby" > "$output/$name.log" 2>&1 &
  fi
  pid=$!
  weight[$pid]=$slots
  running=$((running + slots))
}

launch 91_pair      1
launch 91_power_up  1
launch 93_pair      1
launch 91_lemma     2
launch 93_lemma     2
launch 98_structure 1
launch 98_reset_rule 2
launch 93_short     1
launch 91_short     1
launch 98_one_edge  1
wait

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

failed=0

verdict() {
  local found
  found=$(grep -o 'DONE ([A-Z]*' "$1" 2> /dev/null | tail -n 1 | cut -c7-)
  echo "${found:-no verdict}"
}

proven() {
  local name=$1 how=$2 log=$output/$1.log
  if grep -q "DONE (PASS" "$log" && grep -q "$how" "$log"; then
    return 0
  fi
  echo "FAIL $name not proven ($(verdict "$log"), log $log)"
  failed=$((failed + 1))
  return 1
}

# Sets step to that of the first failed assertion, on the given line of
# the harness if one is given, or fails the check
differs() {
  local name=$1 line=${2:-} log=$output/$1.log found
  found=$(grep -o "failed assertion .* step [0-9]*" "$log" | head -n 1)
  step=${found##* }
  if grep -q "DONE (FAIL" "$log" && [ -n "$found" ] &&
     { [ -z "$line" ] || echo "$found" | grep -q "\.sv:$line\."; }; then
    return 0
  fi
  echo "FAIL $name found no difference ($(verdict "$log"), log $log)"
  failed=$((failed + 1))
  return 1
}

induction="successful proof by k-induction"
pdr="engine_0 (abc pdr) returned PASS"

# Mutant 98
unproven=$(grep -c "Unproven \$equiv" "$output/98_structure.log" 2> /dev/null)
if [ "${unproven:-0}" -eq 1 ] && grep -q 'Unproven .*\\event_valid\[1\]_gold' "$output/98_structure.log"; then
  echo "PASS 98_structure: $(grep -o '[0-9]* are proven and 1 are unproven' "$output/98_structure.log"), event_valid[1]"
else
  echo "FAIL 98_structure not proven up to event_valid[1] (log $output/98_structure.log)"
  failed=$((failed + 1))
fi
proven 98_reset_rule "$induction" &&
  echo "PASS 98_reset_rule: event_valid[1] equal for resets of 25 edges or more, k-induction (unbounded)"
if differs 98_one_edge; then
  echo "PASS 98_one_edge: a one-edge reset makes event_valid[1] differ at step $step"
fi

# Mutant 93
proven 93_lemma "$induction" &&
  echo "PASS 93_lemma: the RTL never holds a request back that the variant raises, k-induction (unbounded)"
proven 93_pair "$pdr" &&
  echo "PASS 93_pair: the two copies keep equal states and ports, PDR (unbounded)"
if differs 93_short; then
  echo "PASS 93_short: with 2 ns resets the variant raises its request early at step $step"
fi

# Mutant 91
if differs 91_power_up; then
  echo "PASS 91_power_up: not equivalent, the ports differ at step $step after a power-up reset of 30 ns"
  python3 "$here/reset_equiv_trace.py" "$output/91_power_up/engine_0/trace.vcd" \
    '^(rst_n|rst_ras_n|core_reset)$' \
    '^(gold|gate)\.u_fifo\.(run_request|acknowledge_synced|request_synced|run_acknowledge|read_stop|write_pointer|read_pointer)$' \
    '^(gold|gate)_valid$' > "$output/91_power_up.trace"
  sed 's/^/    /' "$output/91_power_up.trace"
fi
proven 91_lemma "$induction" &&
  echo "PASS 91_lemma: from an idle start the read side ignores the pointers while they differ, k-induction (unbounded)"
proven 91_pair "$pdr" &&
  echo "PASS 91_pair: from an idle start the two copies keep equal ports, PDR (unbounded)"
ignoring_line=$(grep -n 'assert (lemma_ignoring);' "$here/reset_equiv_ras.sv" | cut -d: -f1)
if differs 91_short "$ignoring_line"; then
  echo "PASS 91_short: with 2 ns resets the read side takes the variant's cleared pointer at step $step"
fi

seconds=$(( $(date +%s) - started ))
if [ $failed -ne 0 ]; then
  echo "FAIL $failed checks in $seconds s"
  exit 1
fi
echo "PASS 93 and 98 equivalent under the reset rule, 91 equivalent from an idle start only ($seconds s)"
