#!/usr/bin/env bash
# Continuous integration steps
#
# Each step runs to its end; the last line counts the steps that passed
# and failed, and the script fails if any did.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_names=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "ci: $name: FAIL ($((SECONDS - started)) s); last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF|check_results|check_floorplan: (FAIL|all))" "build/ci/$name.log" | sed 's/^/    /' | tail -40
}

# Sign-off verdicts: PARTIAL or OPEN pass here, FAIL and ERROR do not
signoff_step() {
  local name=$1
  local cpus=$2
  shift 2
  step "$name" taskset -c "$cpus" signoff run "$@" --out "build/signoff/$name"
}

# Steps in a group of their own, on their own cores, beside the layout
# Each group runs its steps in order and writes a status a step; the
# results are collected at the end.
group() {
  local name=$1
  shift
  (
    "$@" > "build/ci/group_$name.out" 2>&1
  ) &
  group_pids="$group_pids $!"
  echo "ci: group $name: started in the background"
}

collect() {
  local name
  for name in "$@"; do
    sed 's/^/  /' "build/ci/group_$name.out"
    passed=$((passed + $(grep -c "^ci: .*: pass" "build/ci/group_$name.out")))
    local group_failed
    group_failed=$(grep "^ci: .*: FAIL" "build/ci/group_$name.out" | sed 's/^ci: \([^:]*\):.*/\1/')
    for item in $group_failed; do
      failed=$((failed + 1))
      failed_names="$failed_names $item"
    done
  done
}

# The mutant check takes the longest of the function checks
mutants_group() {
  signoff_step top_mutants 0-14 signoff/nmp_top.toml --only mutants -j 7
}

# Lock, design, bench and coverage at each level, and the 8-lane bench
# Each level's checks start with a single-threaded bench build of about
# ten minutes, so the levels run side by side.
rank_function_group() {
  signoff_step rank_function 0-14 signoff/nmp_rank.toml --only lock,design,bench,coverage -j 8
  step bench_lanes8 make bench-lanes8
  step lanes8_rate_bad make lanes8-rate-bad
  step throughput_seeds_bad make throughput-seeds-bad
}

top_function_group() {
  signoff_step top_function 0-14 signoff/nmp_top.toml --only lock,design,bench,coverage -j 8
}

mkdir -p build/signoff
group_pids=""
group mutants mutants_group
group rank_function rank_function_group
group top_function top_function_group

# Sources
step lock signoff lock
step four_state make four-state-rank four-state-top four-state-bad

# Partition at full size through detailed routing
export THREADS=8 CPUS=0-7
step rank_flow make route-rank
step rank_timing make timing-rank STAGE=5_route
step rank_results python3 flow/check_results.py nmp_rank
step rank_placed make image-rank STAGE=3_place
signoff_step rank_early 0-7 signoff/nmp_rank.toml --early build/nmp_rank/3_place.def -j 8
step rank_floorplan make check-floorplan-rank
step rank_equivalence make equivalence-rank

# Top at full size, on the partition's views
step rank_views make abstract-rank
step top_flow make route-top
step top_timing make timing-top STAGE=5_route
step top_results python3 flow/check_results.py nmp_top
step top_placed make image-top STAGE=3_place
signoff_step top_early 0-7 signoff/nmp_top.toml --early build/nmp_top/3_place.def -j 8
step top_floorplan make check-floorplan-top
step top_equivalence make equivalence-top

# Collect the groups
wait $group_pids
collect rank_function top_function mutants

echo "ci: failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
