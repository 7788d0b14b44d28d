#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# MODEL AND CASES
step model_units python3 model/test_model.py
step model_cases python3 model/gen_cases.py --check

# YIELD-APPROVED LIBRARIES
# Every later step, sign-off of the sources included, times with these.
step libraries make libs

# SIGN-OFF ON THE SOURCES
# The bench, its coverage and its mutants take the longest, so they run
# beside the flow.
# The top's feed points come with its floorplan, which CI doesn't build;
# none of the top's checks here reads them, so an empty file stands in.
no_feed_points=(-D power_sources=/dev/null)
signoff run signoff/nias_prc.toml "${no_feed_points[@]}" --only lock,design,bench,coverage,mutants -j 6 --out "$out/prc_sources" \
  > "$out/signoff_prc_sources.log" 2>&1 &
sources_pid=$!
step signoff_engine_sources signoff run signoff/nias_engine.toml --only lock,design --out "$out/engine_sources"

# BACK END AT ONE RE PER CYCLE
step back_stress make back-stress
step throughput make throughput-check

# PARTITION THROUGH PLACEMENT
step engine_place make engine-place
step engine_floorplan_check make engine-check
step engine_floorplan_check_fails make engine-check-fails
step engine_stage_report make stage-report
step engine_equivalence make engine-equiv

# EARLY SIGN-OFF OF BOTH LEVELS
step signoff_engine_early signoff run signoff/nias_engine.toml --early build/engine/3_place.def --out "$out/engine_early"
step prc_synth make prc-synth
step signoff_prc_early signoff run signoff/nias_prc.toml "${no_feed_points[@]}" --early build/prc/synth/nias_prc.v --out "$out/prc_early"

step signoff_prc_sources wait "$sources_pid"
cat "$out/signoff_prc_sources.log"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
