#!/usr/bin/env bash
# Full sign-off of both levels and both ECO revisions, with the own checks
#
# Every step runs; the last lines list the verdicts, and the script fails
# unless the five sign-off runs give SIGNOFF PASS and every own check
# passes. Each run is recorded (--record) in runs/signoff.csv.
#
# Steps run side by side where their inputs allow, in three lanes:
#   main:  build the partition, then the top; the base's own checks; the
#          ECO revisions' own checks once their layouts stand; the hand-off
#          views; flat timing of each revision once its runs have ended
#   ECO:   once the partition stands, the ECO a partition and its run;
#          once the top stands, the ECO a top and the ECO b top
#   runs:  each sign-off run starts when the reports it reads exist
# Layout steps keep their own pinned thread counts, so a layout comes out
# the same as when it is built alone. SIGNOFF_JOBS sets the cores of each
# sign-off run.
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-5}
logs=build/logs
state=build/logs/signoff_state
mkdir -p "$logs"
rm -rf "$state"
mkdir -p "$state"
results=$state/results

note() {
  echo "$1" >> "$results"
  echo "signoff: $1"
}

# Build make targets; mark NAME done, or failed
build() {
  local name=$1
  shift
  if make "$@" > "$logs/signoff_build_$name.log" 2>&1; then
    note "build $name: done"
    touch "$state/$name.done"
  else
    note "build $name: FAILED ($logs/signoff_build_$name.log)"
    touch "$state/$name.failed"
  fi
}

# Wait for a step; fail if it failed
waitfor() {
  while [ ! -e "$state/$1.done" ]; do
    if [ -e "$state/$1.failed" ]; then
      return 1
    fi
    sleep 20
  done
}

# Mark steps that cannot run, so that nothing waits for them
skip() {
  local name
  for name in "$@"; do
    [ -e "$state/$name.done" ] || touch "$state/$name.failed"
  done
}

# Mark sign-off runs that cannot start
skip_judge() {
  local name
  for name in "$@"; do
    note "$name: not run (an input failed)"
    touch "$state/judge_$name.failed"
  done
}

# Run the sign-off command on one configuration, recorded
judge() {
  signoff run "signoff/$1.toml" -j "$jobs" --record > "$logs/signoff_$1.log" 2>&1
  note "$1: $(grep -E '^SIGNOFF' "$logs/signoff_$1.log" | tail -1)"
  if grep -q '^SIGNOFF PASS' "$logs/signoff_$1.log"; then
    touch "$state/judge_$1.done"
  else
    touch "$state/judge_$1.failed"
  fi
}

# Each build step makes every file that its sign-off configuration and
# own checks read: the ECO revisions' synthesized netlists (files.synth,
# and the equivalence check's hints) and the ECO tops' parasitics.

# Run one own check, on the base or on a revision
own() {
  local rev=${2:-base}
  local log="$logs/signoff_own_${rev}_$1.log"
  if make "$1" ${2:+REV=$2} > "$log" 2>&1; then
    note "$1 ($rev): pass"
  else
    note "$1 ($rev): FAIL ($log)"
  fi
}

# A sign-off run that needs its partition's report: the report must
# exist, whatever its verdict, since the top's power, ir and levels read it
judge_after() {
  local report=$1
  local config=$2
  while [ ! -e "$state/judge_$report.done" ] && [ ! -e "$state/judge_$report.failed" ]; do
    sleep 20
  done
  judge "$config"
}

# Wait for a sign-off run to end, whatever its verdict
judged_quiet() {
  while [ ! -e "$state/judge_$1.done" ] && [ ! -e "$state/judge_$1.failed" ]; do
    sleep 20
  done
}

# The partition first: everything else reads it
build rank gds-rank abstract-rank build/nmp_rank/6_final.def
judge nmp_rank &

# ECO lane
(
  if waitfor rank; then
    build eco_designs eco-designs-a eco-designs-b
    build eco_rank eco-layout-a eco-views-a build/eco_a/nmp_rank/synth/nmp_rank.v
    if waitfor eco_rank && waitfor eco_designs; then
      judge nmp_rank_eco_a &
      if waitfor top; then
        build eco_top_a build/eco_a/nmp_top/6_final.gds build/eco_a/nmp_top/parasitics/SS.spef
        build eco_top_b eco-layout-b build/eco_b/nmp_top/synth/nmp_top.v build/eco_b/nmp_top/parasitics/SS.spef
        { waitfor eco_top_a && judge_after nmp_rank_eco_a nmp_top_eco_a || skip_judge nmp_top_eco_a; } &
        # At most two top runs at a time: three side by side (about 10 GB
        # each, with their tools) ran the machine's 47 GB out.
        { waitfor eco_top_b && judged_quiet nmp_top && judge_after nmp_rank_eco_a nmp_top_eco_b \
          || skip_judge nmp_top_eco_b; } &
      else
        note "ECO tops: not built (the base top failed)"
        skip eco_top_a eco_top_b
        skip_judge nmp_top_eco_a nmp_top_eco_b
      fi
      wait
    else
      note "ECO revisions: not judged (a build failed)"
      skip eco_rank eco_top_a eco_top_b
      skip_judge nmp_rank_eco_a nmp_top_eco_a nmp_top_eco_b
    fi
  else
    note "ECO revisions: not built (the partition failed)"
    skip eco_rank eco_top_a eco_top_b
    skip_judge nmp_rank_eco_a nmp_top_eco_a nmp_top_eco_b
  fi
) &

# Main lane: the top, then the own checks
if waitfor rank; then
  build top gds-top build/nmp_top/6_final.def build/nmp_top/parasitics/SS.spef
  if waitfor top; then
    judge_after nmp_rank nmp_top &
  else
    skip_judge nmp_top
  fi
else
  skip_judge nmp_top
fi
for check in scan-shift-rank scan-shift-top four-state-rank four-state-top \
  vt-share-rank vt-share-top clock-figures-rank clock-figures-top m4-pads-top pick-loop-rank; do
  own "$check"
done
if waitfor eco_rank; then
  for check in equivalence-rank scan-shift-rank four-state-rank vt-share-rank clock-figures-rank pick-loop-rank; do
    own "$check" eco_a
  done
else
  note "ECO a partition's own checks: not run (its build failed)"
fi
for revision in eco_a eco_b; do
  if waitfor "eco_top_${revision#eco_}"; then
    for check in equivalence-top scan-shift-top four-state-top vt-share-top clock-figures-top m4-pads-top; do
      own "$check" "$revision"
    done
  else
    note "$revision top's own checks: not run (its build failed)"
  fi
done

# Hand-off views of the three revisions
if waitfor top && waitfor eco_top_a && waitfor eco_top_b; then
  build handoff handoff-all
else
  note "hand-off views: not written (a build failed)"
fi

# Flat timing reads the netlists and parasitics that the sign-off runs
# write, so it waits for the runs of its revision
judged() {
  while [ ! -e "$state/judge_$1.done" ] && [ ! -e "$state/judge_$1.failed" ]; do
    sleep 20
  done
}
judged nmp_top && own timing-flat
judged nmp_top_eco_a && own timing-flat eco_a
judged nmp_top_eco_b && own timing-flat eco_b
wait

echo
sort "$results"
for config in nmp_rank nmp_top nmp_rank_eco_a nmp_top_eco_a nmp_top_eco_b; do
  if [ ! -e "$state/judge_$config.done" ] && [ ! -e "$state/judge_$config.failed" ]; then
    echo "signoff: $config: not run"
  fi
done
if grep -q -E 'FAIL|not run|not built|not judged' "$results" \
  || [ "$(ls "$state"/judge_*.done 2>/dev/null | wc -l)" -ne 5 ]; then
  exit 1
fi
exit 0
