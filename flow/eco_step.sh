#!/bin/bash
# One round of the ECO stage, with new sessions after a blocked pin.
# Usage: flow/eco_step.sh LEVEL STEP LOG    (from the repository root; OPENROAD and THREADS from make)
# Runs ECO_STEP=STEP (swap or again) of flow/eco.tcl, its log in build/LEVEL/logs/LOG.log. A route
# that stops on a pin without access point saves 5_3_eco_blocked with that pin's net unrouted and
# ends its session ("FLOW route blocked"); ECO_STEP=reroute then routes that database in a new
# session, five times at most.
# Exit status: 0 when the round ended, 2 when its route stayed dirty ("FLOW the buffer ECO left")
# or was still blocked after the fifth new session, 1 on any other failure.
set -u
level=$1 step=$2 log=$3
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
run() {
  ECO_STEP=$1 ECO_ROUND=$step LEVEL=$level THREADS=$threads \
    $openroad -no_init -no_splash -exit -threads "$threads" flow/eco.tcl > "build/$level/logs/$2.log" 2>&1
}
run "$step" "$log"
status=$?
last=$log
attempt=0
while [ $status -ne 0 ] && grep -q "FLOW route blocked" "build/$level/logs/$last.log" && [ $attempt -lt 5 ]; do
  attempt=$((attempt + 1))
  grep "has no access point" "build/$level/logs/$last.log" | sed "s/^/$level: /"
  echo "$level: $last: route blocked, new session $attempt on 5_3_eco_blocked"
  last=${log}_reroute$attempt
  run reroute "$last"
  status=$?
done
[ $status -eq 0 ] && exit 0
tail -n 30 "build/$level/logs/$last.log"
grep -qE "FLOW the buffer ECO left|FLOW route blocked" "build/$level/logs/$last.log" && exit 2
exit 1
