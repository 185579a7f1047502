#!/bin/sh
# Usage: verdict.sh pass NAME LOG STATUS
#        verdict.sh fail NAME LOG STATUS MESSAGE
# STATUS is the verifier's exit status. The log must agree with it, so a
# summary that reports an error fails even with status 0.
set -u

mode=$1
name=$2
log=$3
status=$4
message=${5:-}

explored=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in \([0-9][0-9]*\)s\.$/\1 \2 \3/p' "$log" 2>/dev/null | tail -n 1)

if [ "$status" = 124 ]; then
  printf '%-22s FAIL  time-out\n' "$name"
  exit 1
fi

if [ -z "$explored" ]; then
  printf '%-22s FAIL  no summary in %s (status %s)\n' "$name" "$log" "$status"
  exit 1
fi

set -- $explored
states=$1
rules=$2
seconds=$3

case $mode in
pass)
  if [ "$status" = 0 ] && grep -q '^[[:space:]]*No error found\.$' "$log" \
     && ! grep -q 'error(s) found\.$' "$log"; then
    printf '%-22s pass  %s states, %s rules, %s s\n' "$name" "$states" "$rules" "$seconds"
    exit 0
  fi
  reason=$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|cover .* not hit|read of undefined' "$log" | sed 's/^[[:space:]]*//')
  printf '%-22s FAIL  %s\n' "$name" "${reason:-status $status}"
  exit 1
  ;;
fail)
  if grep -q 'error(s) found\.$' "$log" && grep -qF -- "$message" "$log"; then
    printf '%-22s fails as seeded  "%s" after %s states\n' "$name" "$message" "$states"
    exit 0
  fi
  printf '%-22s FAIL  expected "%s", not found\n' "$name" "$message"
  exit 1
  ;;
*)
  echo "verdict.sh: unknown mode $mode" >&2
  exit 2
  ;;
esac
