#!/bin/sh
# run_probe.sh : probe.tcl at SS, TT and FF on one database, with the flow's
# extraction of the repair rounds. Usage: run_probe.sh <odb> <out prefix>
script_dir=$(cd "$(dirname "$0")" && pwd)
for corner in slow typical fast; do
  PROBE_EXTRACT=1 PROBE_CORNER=$corner PROBE_DB=$1 PROBE_OUT=$2_$corner.txt PROBE_FLOOR=${PROBE_FLOOR:-35} \
    openroad -no_init -no_splash -exit "$script_dir/probe.tcl" > $2_$corner.log 2>&1 &
done
wait
