#!/usr/bin/env bash
# Four-state check on an ingress whose request_ready register has no reset

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 2
work=build/four_state/bad
mkdir -p "$work"

# Run the simulation with the faulty ingress, after any folders given here
echo "run_bad: four-state simulation with tests/cases/four_state/rtl/top/ingress.sv, expecting FOUR_STATE FAIL on request_ready"
scripts/four_state_sim.sh "$@" -r tests/cases/four_state -o "$work/sim" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}

# Accept only a failure of the unknown-output check on request_ready
if [ "$status" -ne 0 ] && [ "$(tail -n 1 "$work/run.log")" = "FOUR_STATE FAIL" ] &&
    grep -q "ERROR at .*: request_ready is x" "$work/run.log"; then
  echo "run_bad: ok, the check failed on request_ready (exit $status)"
  exit 0
fi
echo "run_bad: WRONG, the simulation did not fail on request_ready (exit $status), see $work/run.log"
exit 1
