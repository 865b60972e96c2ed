#!/usr/bin/env bash
# Full sign-off of both levels and the project's own checks
#
# Every step runs; the last lines list the verdicts, and the script fails
# unless both levels give SIGNOFF PASS and every own check passes.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs
results=()
status=0

note() {
  results+=("$1")
  echo "signoff: $1"
}

# Build one level to GDS, with the DEF and parasitics that sign-off reads
build() {
  if make "$@" > "build/logs/signoff_build_$1.log" 2>&1; then
    note "build $*: done"
  else
    note "build $*: FAILED (build/logs/signoff_build_$1.log)"
    status=1
  fi
}

# Run the sign-off command on one level
judge() {
  signoff run "signoff/$1.toml" > "build/logs/signoff_$1.log" 2>&1
  note "$1: $(grep -E '^SIGNOFF' "build/logs/signoff_$1.log" | tail -1)"
  grep -q '^SIGNOFF PASS' "build/logs/signoff_$1.log" || status=1
}

# Run one own check
own() {
  if make "$1" > "build/logs/signoff_own_$1.log" 2>&1; then
    note "$1: pass"
  else
    note "$1: FAIL (build/logs/signoff_own_$1.log)"
    status=1
  fi
}

build gds-rank abstract-rank build/nmp_rank/6_final.def
judge nmp_rank
build gds-top build/nmp_top/6_final.def build/nmp_top/parasitics/SS.spef
judge nmp_top
for check in scan-shift-rank scan-shift-top four-state-rank four-state-top timing-flat \
  vt-share-rank vt-share-top clock-figures-rank clock-figures-top m4-pads-top pick-loop-rank; do
  own "$check"
done


# The ECO revisions on the routed bases, with their own checks
build eco-layout-a eco-views-a build/eco_a/nmp_top/6_final.gds eco-layout-b
if bash scripts/signoff_eco.sh > build/logs/signoff_eco.log 2>&1; then
  note "ECO revisions: pass"
else
  note "ECO revisions: FAIL (build/logs/signoff_eco.log)"
  status=1
fi
tail -n 25 build/logs/signoff_eco.log

echo
printf '%s\n' "${results[@]}"
exit $status
