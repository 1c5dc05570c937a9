#!/usr/bin/env bash
# Repeats the detailed router's pin access and track assignment on one global-routed database, to see
# whether they give the same wires each time at a fixed thread count.
#
#     bash scripts/route_repeat.sh GRT_ODB THREADS RUNS OUT_DIR
#
# Each run reads GRT_ODB (the flow's 5_1_grt.odb, whose guides the router reads) and starts
# detailed_route as the flow does; it is stopped once the track assigner has printed its counts
# (DRT-0186), before the first routing pass. The script prints each run's pin access and track
# assignment lines and ends with "same" or "differ". A run that ends without DRT-0186 fails the script.
set -u
if [ $# -ne 4 ]; then
  sed -n 2,10p "$0"
  exit 2
fi
odb=$1 threads=$2 runs=$3 out=$4
[ -r "$odb" ] || { echo "route_repeat: cannot read $odb"; exit 1; }
mkdir -p "$out"
cat >"$out/route_repeat.tcl" <<TCL
read_db $odb
detailed_route -output_drc $out/drc.rpt -droute_end_iter 1 -verbose 1
TCL
for run in $(seq 1 "$runs"); do
  log=$out/run_$run.log
  openroad -no_init -threads "$threads" -exit "$out/route_repeat.tcl" >"$log" 2>&1 &
  pid=$!
  while kill -0 "$pid" 2>/dev/null && ! grep -q "DRT-0186" "$log"; do sleep 2; done
  kill "$pid" 2>/dev/null
  wait "$pid" 2>/dev/null
  if ! grep -q "DRT-0186" "$log"; then
    echo "route_repeat: run $run ended without the track assigner's counts (DRT-0186); see $log"
    tail -5 "$log"
    exit 1
  fi
  grep -h "DRT-0078\|DRT-0081\|DRT-0084\|DRT-0184\|DRT-0186" "$log" | sed "s/^/run $run: /"
  grep -h "DRT-0078\|DRT-0081\|DRT-0084\|DRT-0184\|DRT-0186" "$log" >"$out/run_$run.lines"
done
if [ "$(cat "$out"/run_*.lines | sort | uniq -c | awk -v n="$runs" '$1 != n' | wc -l)" -eq 0 ]; then
  echo "same: $runs runs gave the same pin access and track assignment counts"
else
  echo "differ: the runs' pin access or track assignment counts differ"
fi
