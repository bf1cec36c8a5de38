#!/usr/bin/env bash
# usage: own_checks.sh [--run | --summary] OUT TARGET...
# --run runs each check's make target and writes its result to OUT.own/;
# --summary writes OUT.summary with the verdict of the sign-off command and
# a line for each check, and exits 1 if anything failed or did not run.
# With neither, both, one after the other. make signoff runs the checks after
# the command and then writes the summary.
set -u
mode=both
case "${1:-}" in
  --run) mode=run; shift ;;
  --summary) mode=summary; shift ;;
esac
out=$1
shift
mkdir -p "$out.own"

if [ "$mode" != summary ]; then
  for target in "$@"; do
    rm -f "$out.own/$target.result"
    if make --no-print-directory "$target" > "$out.own/$target.log" 2>&1; then
      echo PASS > "$out.own/$target.result"
    else
      echo FAIL > "$out.own/$target.result"
    fi
  done
fi
[ "$mode" = run ] && exit 0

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
  if [ -f "$out.own/$target.result" ]; then
    result=$(cat "$out.own/$target.result")
  else
    result="NOT RUN"
  fi
  [ "$result" = PASS ] || failed=1
  printf '%-22s %s  (%s)\n' "$target" "$result" "$out.own/$target.log" >> "$summary"
done

if [ ! -f "$out.status" ] || [ "$(cat "$out.status")" != 0 ]; then
  failed=1
fi

cat "$summary"
exit $failed
