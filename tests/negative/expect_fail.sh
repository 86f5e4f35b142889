#!/usr/bin/env bash
# usage: expect_fail.sh NAME LOG -e PATTERN [-e PATTERN].. -- COMMAND..
# Runs a check on a bad input. It passes only when the check exits non-zero and its output
# matches every pattern.
name=$1
log=$2
shift 2
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" != "-e" ] || [ $# -lt 2 ]; then
    echo "negative $name: bad arguments: $*"
    exit 2
  fi
  patterns+=("$2")
  shift 2
done
shift
if [ ${#patterns[@]} -eq 0 ] || [ $# -eq 0 ]; then
  echo "negative $name: no pattern or no command given"
  exit 2
fi

mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

missing=()
shown=()
for pattern in "${patterns[@]}"; do
  line=$(grep -E -m 1 -e "$pattern" "$log")
  if [ -n "$line" ]; then
    shown+=("$line")
  else
    missing+=("$pattern")
  fi
done

if [ $status -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
  echo "negative $name: failed as expected (exit $status, $seconds s)"
  printf '    %s\n' "${shown[@]}"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "negative $name: FAIL, the check passed on a bad input ($seconds s), see $log"
else
  echo "negative $name: FAIL, exit $status without the expected message ($seconds s), see $log"
  printf '    missing: %s\n' "${missing[@]}"
fi
tail -5 "$log" | sed 's/^/    /'
exit 1
