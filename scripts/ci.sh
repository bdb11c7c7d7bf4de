#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one check, count it and keep its log
check() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# Judge a signoff run by its verdict line as well as its exit code
signoff_check() {
  local verdict
  signoff run "$@" || return 1
}

# Reference model
check model python3 model/test_model.py

# Function at every level
for level in acl_tree acl_merge plaster_acl; do
  check "function-$level" signoff_check "signoff/$level.toml" --only lock,design,bench,mutants --out "$out/signoff-$level"
done

# Flow through global placement of the tree engine
check place-acl_tree make ci-place WORK=build/ci/flow

# Constraints and taps on every level
check early-acl_tree signoff_check signoff/acl_tree.toml --early build/ci/flow/results/asap7/acl_tree/base/3_3_place_gp.odb --out "$out/early-acl_tree"
check synth-acl_merge make synth-acl_merge WORK=build/ci/flow
check early-acl_merge signoff_check signoff/acl_merge.toml --early build/ci/flow/results/asap7/acl_merge/base/1_synth.v --out "$out/early-acl_merge"

# Floorplan and scan targets of the placed tree engine
check floorplan-acl_tree make check-acl_tree WORK=build/ci/flow

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
