#!/usr/bin/env bash
# Full build and sign-off
#
# usage: scripts/signoff.sh   (make signoff; WORK and THREADS as for make, TOP_THREADS
# for the top's detailed routing)
#        RESUME=1 scripts/signoff.sh   continue a stopped run in the same work
#        folder: steps that finished, with the status that they recorded in
#        build/signoff-run, are kept, and steps that did not finish run

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

work=${WORK:-build/flow}
threads=${THREADS:-6}
top_threads=${TOP_THREADS:-9}
resume=${RESUME:-0}
out=build/signoff-run
if [ "$resume" != 1 ]; then
  rm -rf "$out"
fi
mkdir -p "$out"

# Run one step, its log and status in build/signoff-run
step() {
  local name=$1
  shift
  if [ "$resume" = 1 ] && [ -s "$out/$name.status" ]; then
    local kept
    kept=$(cat "$out/$name.status")
    echo "$(date +%H:%M) kept  $name: exit $kept in the run that is resumed"
    return "$kept"
  fi
  rm -f "$out/$name.status"
  echo "$(date +%H:%M) start $name: $*"
  "$@" >"$out/$name.log" 2>&1
  local code=$?
  echo $code >"$out/$name.status"
  echo "$(date +%H:%M) end   $name: exit $code"
  return $code
}

# Start from an empty work folder, as a clean checkout does
if [ "$resume" = 1 ]; then
  echo "resuming in $work"
else
  echo "clearing $work"
  rm -rf "$work"
fi

# Route each partition, repair its last timing misses on the routed
# database, write its routed views and sign it off. A stopped ECO leaves the
# routed database as it was.
partition() {
  local block=$1
  local block_threads=$2
  step final-$block make --no-print-directory final-$block WORK="$work" THREADS="$block_threads" || return
  step eco-$block make --no-print-directory eco-$block WORK="$work" THREADS="$block_threads"
  step slew-eco-$block make --no-print-directory slew-eco-$block WORK="$work" THREADS="$block_threads"
  step views-$block make --no-print-directory abstract-$block VIEW_STAGE=6_final WORK="$work" THREADS=4 || return
  step signoff-$block signoff run signoff/$block.toml -D flow="$work" -j 4 --record
}
partition acl_tree "$threads" &
partition acl_merge 4 &
wait

# Build the top on the partitions' routed views. Placed on their clock-tree
# views, the tenth pass's top came out 16.8 ps short of hold at the trees'
# inputs and its taps 20 to 64 ps early against the trees' routed insertion.
# The clock ECO and the timing ECO swap threshold voltages only, so nothing
# is routed again. The levels check reads the partitions' runs.
step grt-plaster_acl make --no-print-directory grt-plaster_acl WORK="$work" THREADS=4
step route-plaster_acl make --no-print-directory droute-plaster_acl WORK="$work" THREADS="$top_threads"
step finish-plaster_acl make --no-print-directory finish-routed-plaster_acl WORK="$work" THREADS=8
step clock-eco-plaster_acl make --no-print-directory clock-eco-plaster_acl WORK="$work" THREADS=8
step eco-plaster_acl make --no-print-directory eco-plaster_acl WORK="$work" THREADS=8
step signoff-plaster_acl signoff run signoff/plaster_acl.toml -D flow="$work" -j 8 --record

# Own checks of what the command does not measure
runs=build/signoff
for level in acl_tree acl_merge plaster_acl; do
  step scan-$level env STAGE=6_final make --no-print-directory check-scan-shift-$level WORK="$work"
  step spares-$level env CHECK_STAGE=6_final make --no-print-directory check-spares-$level WORK="$work"
  step b1-hooks-$level make --no-print-directory check-b1-$level WORK="$work"
done
for level in acl_tree acl_merge; do
  step targets-$level env CHECK_DB="$work/results/asap7/$level/base/6_final.odb" \
    openroad -no_splash -exit scripts/check_targets.tcl
done
step targets-plaster_acl env CHECK_DB="$work/results/asap7/plaster_acl/base/6_final.odb" \
  CHECK_SPEF="$runs/plaster_acl/parasitics/SS.spef" CHECK_VIEWS="$work/results/asap7" \
  openroad -no_splash -exit scripts/check_targets.tcl
step four-state make --no-print-directory check-four-state
step staging-proof make --no-print-directory check-staging-proof
step flat-timing env FLAT_TOP="$runs/plaster_acl" FLAT_TREE="$runs/acl_tree" FLAT_MERGE="$runs/acl_merge" \
  FLAT_OUT="$out/flat" sta -no_splash -exit scripts/flat_timing.tcl
step ir-sum python3 scripts/ir_sum.py --top "$runs/plaster_acl" --tree "$runs/acl_tree" --merge "$runs/acl_merge"

# B1 from the routed A0 databases, then its sign-off at every level. The
# top's B1 synthesis and ECO read the partitions' B1 views.
step b1-eco env WORK="$work" THREADS=4 scripts/b1.sh
for level in acl_tree acl_merge plaster_acl; do
  step signoff-${level}_b1 signoff run signoff/${level}_b1.toml -D flow="$work" -j 4 --record
done

# Count the results; a step without a status did not run, so it fails
passed=0
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  code=$(cat "$status")
  if [ "$code" = "0" ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $code), last lines of $out/$name.log:"
    tail -n 8 "$out/$name.log" | sed 's/^/      /'
  fi
done
expected=36
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL  $((passed + failed)) steps reported a status, $expected were expected"
  failed=$((failed + 1))
fi

# Show each level's verdict
for level in acl_tree acl_merge plaster_acl acl_tree_b1 acl_merge_b1 plaster_acl_b1; do
  echo "$level: $(tail -n 1 "$out/signoff-$level.log")"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
