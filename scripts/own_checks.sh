#!/usr/bin/env bash
# usage: own_checks.sh OUT TARGET...
# Runs each check's make target, then writes OUT.summary with the verdict of
# the sign-off command and a line for each check. Exits 1 if anything failed.
set -u
out=$1
shift
mkdir -p "$out.own"
summary="$out.summary"
failed=0

{
  echo "sign-off command"
  if [ -f "$out.log" ]; then
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$out.log" | tail -1 || echo "no verdict in $out.log"
  else
    echo "not run: $out.log is missing"
  fi
  echo
  echo "own checks"
} > "$summary"

for target in "$@"; do
  if make --no-print-directory "$target" > "$out.own/$target.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf '%-22s %s  (%s)\n' "$target" "$result" "$out.own/$target.log" >> "$summary"
done

if [ -f "$out.status" ] && [ "$(cat "$out.status")" != 0 ]; then
  failed=1
fi

cat "$summary"
exit $failed
