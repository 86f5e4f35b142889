#!/usr/bin/env bash
# Runs one of the project's own checks. A failure fails the caller unless signoff/pending or
# tests/misses lists the check's key, in which case it is reported as open.
key=$1
shift
echo "== $key: $*"
start=$(date +%s)
"$@"
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo "== $key: pass ($seconds s)"
  exit 0
fi
row=$(grep -h -E "^${key}[[:space:]]" signoff/pending tests/misses 2>/dev/null | head -1)
if [ -n "$row" ]; then
  echo "== $key: OPEN (exit $status, $seconds s), listed: $row"
  exit 0
fi
echo "== $key: FAIL (exit $status, $seconds s), not listed in signoff/pending or tests/misses"
exit 1
