#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: step ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# Accept SIGNOFF PARTIAL or OPEN, never FAIL or ERROR
signoff_partial() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "${log}"
}

mkdir -p build/ci

step function signoff_partial build/ci/function.log signoff/siamang_ct.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function
step shard_flow make -C flow ci-shard
step top_synth make -C flow shard-abstract top-synth ABSTRACT_SOURCE=3_place
step top_early make -C flow top-early

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
