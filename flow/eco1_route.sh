#!/bin/sh
# ECO 1 routing passes (make eco1). Each pass routes, in rounds, the nets without
# wires and the released nets in a scratch session that holds every other net
# (flow/eco1_route.py, exit status 3 asks for another round), splices their wiring into
# the pass's base database (flow/eco1_splice.py) and checks the result with the
# router's own check (flow/eco1_check.py, exit status 3 names nets for another pass).
# The first pass's base is the placed database; a later pass's is the one that the
# pass before wrote. Numbered logs in $ECO1/route. A round past the fifth of a pass
# is a failure; after the eighth pass the database stands as it is.
route=$ECO1/route
passes=8
# run a command with its time and peak memory, the detailed router with jemalloc
run() { env LD_PRELOAD=libjemalloc.so.2 /usr/bin/time -f "time: %e s, peak %M kB" "$@"; }
# a pass and round to start from, for a stage taken up again by hand
round=${ECO1_ROUND:-0}
pass=${ECO1_PASS:-1}
while [ $pass -le $passes ]; do
  if [ $pass -eq 1 ]; then base=$route/placed; else base=$route/pass$((pass - 1)); fi
  export ECO1_BASE=$base ECO1_OUT=$route/pass$pass
  tries=0
  while :; do
    round=$((round + 1))
    tries=$((tries + 1))
    echo "eco1: pass $pass, detailed route, round $round, log in $route/route$round.log"
    run openroad -python -no_splash -exit flow/eco1_route.py > $route/route$round.log 2>&1
    status=$?
    grep -E "^(eco1|time|Error)|ERROR|DRT-0199|Traceback" $route/route$round.log
    [ $status -eq 0 ] && break
    if [ $status -ne 3 ] || [ $tries -ge 5 ]; then
      echo "eco1: routing stopped in round $round"
      exit 1
    fi
  done
  echo "eco1: pass $pass, splice, log in $route/splice$pass.log"
  run openroad -python -no_splash -exit flow/eco1_splice.py > $route/splice$pass.log 2>&1 || {
    grep -E "^(eco1|check|cells|time|Error)|ERROR|Traceback" $route/splice$pass.log; exit 1; }
  grep -E "^(eco1|check|cells|time|Error)|ERROR|Traceback" $route/splice$pass.log
  echo "eco1: pass $pass, check, log in $route/check$pass.log"
  run openroad -python -no_splash -exit flow/eco1_check.py > $route/check$pass.log 2>&1
  status=$?
  grep -E "^(eco1|time|Error)|ERROR|Traceback" $route/check$pass.log
  [ $status -ne 0 ] && [ $status -ne 3 ] && exit 1
  cp $route/pass$pass.odb $route/wqe_engine.odb
  [ $status -eq 0 ] && exit 0
  pass=$((pass + 1))
done
# The last pass's database stands, with the markers that its check printed, for
# sign-off to judge.
echo "eco1: markers between rerouted and held nets remain after $passes passes; the database of pass $passes goes on to sign-off"
exit 0
