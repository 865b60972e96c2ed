#!/usr/bin/env bash
# Sign-off of the ECO revisions and their own checks
#
# The ECO layouts must exist. Every step runs; the last lines list the
# verdicts, and the script fails unless the three runs give SIGNOFF PASS
# and every own check passes. The partition is judged once, at ECO a,
# since ECO b keeps it.
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
mkdir -p build/logs
results=()
status=0

note() {
  results+=("$1")
  echo "signoff-eco: $1"
}

# Patch the sources and write the design files that name them
designs() {
  if make eco-designs-a eco-designs-b > build/logs/signoff_eco_designs.log 2>&1; then
    note "design files: done"
  else
    note "design files: FAILED (build/logs/signoff_eco_designs.log)"
    status=1
  fi
}

# Run the sign-off command on one configuration
judge() {
  signoff run "signoff/$1.toml" -j "$jobs" > "build/logs/signoff_$1.log" 2>&1
  note "$1: $(grep -E '^SIGNOFF' "build/logs/signoff_$1.log" | tail -1)"
  grep -q '^SIGNOFF PASS' "build/logs/signoff_$1.log" || status=1
}

# Run one own check on a revision
own() {
  local log="build/logs/signoff_own_$2_$1.log"
  if make "$1" "REV=$2" > "$log" 2>&1; then
    note "$1 ($2): pass"
  else
    note "$1 ($2): FAIL ($log)"
    status=1
  fi
}

designs
judge nmp_rank_eco_a
judge nmp_top_eco_a
judge nmp_top_eco_b

for check in equivalence-rank scan-shift-rank four-state-rank vt-share-rank clock-figures-rank pick-loop-rank; do
  own "$check" eco_a
done
for revision in eco_a eco_b; do
  for check in equivalence-top scan-shift-top four-state-top timing-flat vt-share-top clock-figures-top m4-pads-top; do
    own "$check" "$revision"
  done
done

echo
printf '%s\n' "${results[@]}"
exit $status
