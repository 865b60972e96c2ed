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
  shift
  step "$name" taskset -c 0-7 signoff run "$@" --out "build/signoff/$name"
}

# Mutants on cores of their own, beside the rest
# They take the longest of the function checks, so they run in the
# background while the layout steps use the first eight cores.
mkdir -p build/signoff
(
  taskset -c 8-14 signoff run signoff/nmp_top.toml --only mutants -j 7 --out build/signoff/top_mutants \
    > build/ci/top_mutants.log 2>&1
  echo $? > build/ci/top_mutants.status
) &
mutants_pid=$!
echo "ci: top_mutants: started in the background"

# Sources: lock, design, bench and coverage at each level
step lock signoff lock
signoff_step rank_function signoff/nmp_rank.toml --only lock,design,bench,coverage -j 8
signoff_step top_function signoff/nmp_top.toml --only lock,design,bench,coverage -j 8
step bench_lanes8 make bench-lanes8
step four_state make four-state-rank four-state-top four-state-bad

# Partition at full size through detailed routing
step rank_flow make route-rank
step rank_timing make timing-rank STAGE=5_route
step rank_results python3 flow/check_results.py nmp_rank
step rank_placed make image-rank STAGE=3_place
signoff_step rank_early signoff/nmp_rank.toml --early build/nmp_rank/3_place.def
step rank_floorplan make check-floorplan-rank
step rank_equivalence make equivalence-rank

# Top at full size, on the partition's views
step rank_views make abstract-rank
step top_flow make route-top
step top_timing make timing-top STAGE=5_route
step top_results python3 flow/check_results.py nmp_top
step top_placed make image-top STAGE=3_place
signoff_step top_early signoff/nmp_top.toml --early build/nmp_top/3_place.def
step top_floorplan make check-floorplan-top
step top_equivalence make equivalence-top

# Collect the mutants
wait "$mutants_pid"
if [ "$(cat build/ci/top_mutants.status 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "ci: top_mutants: pass"
else
  failed=$((failed + 1))
  failed_names="$failed_names top_mutants"
  echo "ci: top_mutants: FAIL; last lines of build/ci/top_mutants.log:"
  tail -25 build/ci/top_mutants.log | sed 's/^/    /'
fi
grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)" build/ci/top_mutants.log | sed 's/^/    /' | tail -40

echo "ci: failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
