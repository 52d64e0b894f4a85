#!/usr/bin/env bash
# CI steps: each runs to its end, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
listed=()
logs=build/ci
mkdir -p "$logs"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# a project check whose miss signoff/pending lists under KEY is reported, not
# failed, and one that passes while still listed fails
listed_step() {
  local name=$1 key=$2
  shift 2
  if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    if "$@" > "$logs/$name.log" 2>&1; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name  passes, but signoff/pending still lists it as $key: remove the row"
    else
      listed+=("$name")
      echo "OPEN  $name  listed in signoff/pending as $key"
    fi
  else
    step "$name" "$@"
  fi
}

# the derived libraries, which the sign-off configuration names
step libraries make libs

# function: lock, design, bench, coverage, mutants
step signoff_function signoff run signoff/busselton_vbs.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

# model self-checks
step model_tests python3 -m unittest discover -s model

# the project's own checks seen to fail on bad input
step slack_gate_test bash -c '! python3 scripts/slack_gate.py tests/cases/slack_gate_bad.log --pending /dev/null'
step trunk_layers_test make check-trunk-test

# the flow at full size, as far as it goes
step flow make all
for stage in place cts shift_hold route; do
  if [ -f "build/layout/$stage.log" ]; then
    step "slack_$stage" python3 scripts/slack_gate.py "build/layout/$stage.log"
  fi
done
step floorplan_check make check-floorplan check-floorplan-test
step equivalence make equiv NETLIST=build/layout/place.v
step equivalence_final make equiv NETLIST=build/layout/final.v EQUIV_DIR=build/equiv_final
step equivalence_test make equiv-test
step early_signoff signoff run signoff/busselton_vbs.toml --early build/layout/place.def --out build/signoff/ci_early

# the project's own checks of the routed layout and its netlist
step final_layout_check make check-final
step cells make check-cells check-cells-test
step scan_shift make scan-shift scan-shift-test
step reset_x make reset-x reset-x-test
step trunk_layers make check-trunk
listed_step clock_tree clock_tree make check-clock
step clock_tree_test make check-clock-test
step ir_drop make check-ir check-ir-test
step layout_signoff signoff run signoff/busselton_vbs.toml --only placement,macros,grid,routing,parasitics,slack,electrical -j 4 --out build/signoff/ci_layout

[ ${#listed[@]} -eq 0 ] || echo "listed misses: ${listed[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
