#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Run one check in the background, its log and status in build/ci
start() {
  local name=$1
  shift
  echo "start $name: $*"
  ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.status" ) &
}

# Run one check in the foreground
run() {
  local name=$1
  shift
  echo "run   $name: $*"
  "$@" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

# Function of every level, side by side
for level in acl_tree acl_merge plaster_acl; do
  start "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j 4 --out "$out/signoff-$level"
done

# Reference model and the project's own short checks
run model python3 model/test_model.py
run four-state make --no-print-directory check-four-state
run staging-proof make --no-print-directory check-staging-proof
run route-mend-reader make --no-print-directory test-route-mend

# Flow through global placement of the tree engine, with its checks
run place-acl_tree make --no-print-directory ci-place THREADS=4 WORK=build/ci/flow
run early-acl_tree signoff run signoff/acl_tree.toml --early build/ci/flow/results/asap7/acl_tree/base/3_place.odb --out "$out/early-acl_tree"
run scan-acl_tree make --no-print-directory check-scan-shift-acl_tree WORK=build/ci/flow

# The top reads the partitions' abstracts, so build them. That places the
# merge too, with its scan chains, which its constraints name.
run abstracts make --no-print-directory abstracts THREADS=4 WORK=build/ci/flow
run early-acl_merge signoff run signoff/acl_merge.toml --early build/ci/flow/results/asap7/acl_merge/base/3_place.odb --out "$out/early-acl_merge"

# Constraints of the top on its synthesised netlist
run synth-plaster_acl make --no-print-directory synth-plaster_acl THREADS=4 WORK=build/ci/flow
run early-plaster_acl signoff run signoff/plaster_acl.toml -D flow=build/ci/flow --early build/ci/flow/results/asap7/plaster_acl/base/1_2_yosys.v --out "$out/early-plaster_acl"

wait

# Count the results; a check without a status did not run, so it fails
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
    tail -n 12 "$out/$name.log" | sed 's/^/      /'
  fi
done
expected=14
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL  $((passed + failed)) checks reported a status, $expected were expected"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
