#!/usr/bin/env bash
# B1 netlists and layouts
#
# usage: scripts/b1.sh [LEVEL...]   (default: acl_merge acl_tree plaster_acl; WORK and THREADS as for make)
# Each level needs its routed A0 database in WORK's base variant. The B1 RTL copy is made
# first, then each level is synthesised into the b1 variant and its ECO is run there. The
# top reads the partitions' b1 views, so it comes after them.

set -u
cd "$(dirname "$0")/.."

work=${WORK:-build/flow}
threads=${THREADS:-3}
levels=${*:-acl_merge acl_tree plaster_acl}

echo "$(date +%H:%M) B1 RTL copy"
make --no-print-directory b1-rtl || exit 1

# Run every level, so that one failure still leaves the others built
failed=0
for level in $levels; do
  echo "$(date +%H:%M) $level: synthesis of the B1 RTL"
  if ! make --no-print-directory -o b1-rtl b1-synth-$level WORK="$work" THREADS="$threads"; then
    echo "$(date +%H:%M) $level: FAIL in synthesis"
    failed=$((failed + 1))
    continue
  fi
  echo "$(date +%H:%M) $level: spare-cell ECO on the A0 database"
  if ! make --no-print-directory b1-eco-$level WORK="$work" THREADS="$threads"; then
    echo "$(date +%H:%M) $level: FAIL in the ECO"
    failed=$((failed + 1))
    continue
  fi
  echo "$(date +%H:%M) $level: b1 variant written"

  # Write a partition's views for the top's B1
  if [ "$level" != plaster_acl ]; then
    if make --no-print-directory b1-views-$level WORK="$work" THREADS="$threads"; then
      echo "$(date +%H:%M) $level: b1 views written"
    else
      echo "$(date +%H:%M) $level: FAIL in the views"
      failed=$((failed + 1))
    fi
  fi
done

echo "$(date +%H:%M) B1 levels: $failed failed"
[ "$failed" -eq 0 ]
