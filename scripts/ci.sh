#!/usr/bin/env bash
# CI steps: each runs to its end, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result "$logs/steps.list"
ci_started=$SECONDS

# Steps run in lanes side by side, so each writes its outcome to a file of its
# own and the summary counts those files.
record() {
  local name=$1 state=$2 started=$3 message=$4
  echo "$state $((SECONDS - started)) $((started - ci_started))" > "$logs/$name.result"
  printf '%s\n' "$message"
}

failure() {
  local name=$1 started=$2
  printf 'FAIL  %s  (%d s), last lines of %s:\n%s' "$name" $((SECONDS - started)) "$logs/$name.log" \
    "$(tail -n 25 "$logs/$name.log" | sed 's/^/    /')"
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "$name" >> "$logs/steps.list"
  if "$@" > "$logs/$name.log" 2>&1; then
    record "$name" PASS "$started" "PASS  $name  ($((SECONDS - started)) s)"
  else
    record "$name" FAIL "$started" "$(failure "$name" "$started")"
  fi
}

# the slack gate and the own checks pass a listed miss, which counts as open
gate_step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "$name" >> "$logs/steps.list"
  if ! "$@" > "$logs/$name.log" 2>&1; then
    record "$name" FAIL "$started" "$(failure "$name" "$started")"
  elif grep -q "listed in signoff/pending" "$logs/$name.log"; then
    record "$name" OPEN "$started" "$(printf 'OPEN  %s  (%d s)\n%s' "$name" $((SECONDS - started)) \
      "$(grep "listed in signoff/pending" "$logs/$name.log" | sed 's/^/    /')")"
  else
    record "$name" PASS "$started" "PASS  $name  ($((SECONDS - started)) s)"
  fi
}

# Lanes
function_lane() {
  step signoff_function signoff run signoff/busselton_vbs.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function
}

own_tests_lane() {
  step model_tests python3 -m unittest discover -s model
  step slack_gate_test make slack-gate-test
  step trunk_layers_test make check-trunk-test
  step documents make check-docs check-docs-test
}

layout_signoff_lane() {
  step layout_signoff signoff run signoff/busselton_vbs.toml \
    --only placement,macros,grid,routing,parasitics,slack,electrical -j 4 --out build/signoff/ci_layout
}

constraints_lane() {
  step early_signoff signoff run signoff/busselton_vbs.toml --early build/layout/place.def --out build/signoff/ci_early
  step equivalence make equiv NETLIST=build/layout/final.v EQUIV_DIR=build/equiv_final
  step equivalence_test make equiv-test
}

simulation_lane() {
  step scan_shift make scan-shift scan-shift-test
  step reset_x make reset-x reset-x-test
}

layout_checks_lane() {
  step floorplan_check make check-floorplan check-floorplan-test
  step final_layout_check make check-final
  step cells make own-check OWN_CHECK=check-cells
  gate_step placed_cells make own-check OWN_CHECK=check-placed
  step cells_test make check-cells-test
  step trunk_layers make check-trunk
  gate_step clock_tree make own-check OWN_CHECK=check-clock
  step clock_tree_test make check-clock-test
  step ir_drop make check-ir check-ir-test
}

# The GDS, then the hand-off views and their checks
views_lane() {
  step gds make all
  step views make -j3 handoff check-abstract check-abstract-test check-models check-models-test \
    check-handoff-sdc check-handoff-sdc-test
}

# Libraries, which the sign-off configuration names
step libraries make libs

# Function checks and own tests beside the flow
function_lane &
own_tests_lane &

# The flow at full size, up to the final database
step layout make layout
for stage in place cts shift_hold route eco; do
  gate_step "slack_$stage" python3 scripts/slack_gate.py "build/layout/$stage.log"
done

# The checks of the layout share its build folder. Once it is built they only
# read it, and run side by side. If it failed, every make would try to build it
# again, so they run one after another.
layout_lanes=(layout_signoff_lane constraints_lane simulation_lane layout_checks_lane views_lane)
if grep -q "^PASS" "$logs/layout.result"; then
  for lane in "${layout_lanes[@]}"; do
    "$lane" &
  done
else
  echo "the layout did not build: its checks run one after another"
  for lane in "${layout_lanes[@]}"; do
    "$lane"
  done
fi
wait

# Summary
passed=0
failed=0
listed=()
echo
printf '%-22s %-5s %8s %8s\n' step state seconds start
while read -r name; do
  if [ ! -f "$logs/$name.result" ]; then
    printf '%-22s %-5s\n' "$name" "LOST"
    failed=$((failed + 1))
    continue
  fi
  read -r state seconds offset < "$logs/$name.result"
  printf '%-22s %-5s %8d %8d\n' "$name" "$state" "$seconds" "$offset"
  case $state in
    PASS) passed=$((passed + 1)) ;;
    OPEN) listed+=("$name") ;;
    *) failed=$((failed + 1)) ;;
  esac
done < "$logs/steps.list"

[ ${#listed[@]} -eq 0 ] || echo "listed misses: ${listed[*]}"
echo "ci: $passed passed, $failed failed, $((SECONDS - ci_started)) s"
[ "$failed" -eq 0 ]
