#!/bin/bash
# ECO rounds on the routed database. Each round repairs against sign-off's extraction of the stage before,
# and the round's result is extracted by sign-off again and timed before the next one, so that every
# figure here is read on the parasitics that sign-off will time. The rounds stop when one no longer
# improves, and the best stage becomes 5_3_eco.
set -o pipefail
build=$BUILD_DIR
logs=$build/logs
rounds=${ECO_ROUNDS:-3}
stage=5_2_route

# Sign-off's parasitics check must pass as well: it fails on a net without parasitics (unrouted or open),
# which run 022's first round left at two clock-balance stages and whose SPEF files the rounds still read.
extract() {
  local out=build/signoff/spef_$1
  signoff run signoff/bulkhead.toml --only parasitics -D stage=$1 --out $out -j $THREADS > $logs/spef_$1.log 2>&1 \
    || { grep -E "^(FAIL|  *fail)" $logs/spef_$1.log | head -n 5; echo "sign-off's parasitics check failed on $1"; exit 1; }
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    test -s $out/parasitics/$corner.spef || { tail -n 20 $logs/spef_$1.log; echo "no $corner SPEF of $1"; exit 1; }
  done
}

measure() {
  extract $1
  ECO_IN=$1 ECO_OUT=$1_measure ECO_SPEF=build/signoff/spef_$1/parasitics ECO_MEASURE=$build/$1.slack \
    $OPENROAD flow/eco.tcl > $logs/measure_$1.log 2>&1 || { tail -n 20 $logs/measure_$1.log; exit 1; }
  read setup setup_total hold hold_total < $build/$1.slack
  echo "ECO $1 on sign-off's extraction: setup WNS $setup ns TNS $setup_total ns, hold WNS $hold ns TNS $hold_total ns"
}

# Worst setup and worst hold slack below zero, added: the figure that a round must raise.
score() {
  read setup setup_total hold hold_total < $build/$1.slack
  awk -v s=$setup -v h=$hold 'BEGIN { printf "%.4f", (s < 0 ? s : 0) + (h < 0 ? h : 0) }'
}

measure $stage
best=$stage
for round in $(seq 1 $rounds); do
  if [ "$(score $best)" = "0.0000" ]; then
    echo "ECO $best meets setup and hold"
    break
  fi
  next=5_3_eco_$round
  ECO_IN=$best ECO_OUT=$next ECO_SPEF=build/signoff/spef_$best/parasitics \
    $OPENROAD flow/eco.tcl > $logs/$next.log 2>&1 || { tail -n 30 $logs/$next.log; echo "failed, see $logs/$next.log"; exit 1; }
  grep -E "^(ECO|ANTENNA)" $logs/$next.log
  measure $next
  # A round that raises the score by at least 1 ps is kept: run 017's shift hold missed by 6.7 ps.
  if awk -v new=$(score $next) -v old=$(score $best) 'BEGIN { exit !(new > old + 0.001) }'; then
    best=$next
  else
    echo "ECO round $round did not improve on $best: the rounds stop"
    break
  fi
done
echo "ECO best stage $best"
cp $build/$best.odb $build/5_3_eco.odb.tmp
cp $build/$best.v $build/5_3_eco.v
mv $build/5_3_eco.odb.tmp $build/5_3_eco.odb
