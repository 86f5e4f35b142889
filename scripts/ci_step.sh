#!/usr/bin/env bash
# Runs one of the project's own checks. A failure fails the caller unless signoff/pending
# lists the check's key, in which case it is reported as open.
key=$1
shift
echo "== $key: $*"
"$@"
status=$?
if [ $status -eq 0 ]; then
  echo "== $key: pass"
  exit 0
fi
row=$(grep -E "^${key}[[:space:]]" signoff/pending 2>/dev/null | head -1)
if [ -n "$row" ]; then
  echo "== $key: OPEN (exit $status), listed: $row"
  exit 0
fi
echo "== $key: FAIL (exit $status), not listed in signoff/pending"
exit 1
