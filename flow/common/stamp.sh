#!/bin/bash
# Content-hash stage stamp
#
# stamp.sh [-q] OUTPUT LOG SETTINGS INPUT... -- COMMAND...
# Runs COMMAND, logged to LOG, unless OUTPUT exists and OUTPUT.hash holds the
# hash of SETTINGS, of COMMAND and of every INPUT's content. Dates are ignored,
# because the checkout is laid anew in each session. With -q the tool's output
# goes to the log alone.
set -euo pipefail

quiet=0
if [[ $1 == -q ]]; then
  quiet=1
  shift
fi
output=$1
log=$2
settings=$3
shift 3

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 0 ]] || { echo "stamp.sh: no command for $output" >&2; exit 2; }
shift

# Hash the settings and the inputs' content
hash=$(
  {
    printf '%s\n' "$settings" "$*"
    for input in "${inputs[@]}"; do
      [[ -f $input ]] || { echo "stamp.sh: missing input $input" >&2; exit 2; }
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $output && -f $output.hash && $(cat "$output.hash") == "$hash" ]]; then
  echo "== $output is up to date"
  exit 0
fi

# With STAMP_ACCEPT=1, take an existing output as built from the present inputs,
# like make -t. This serves after an edit to a makefile that changes no command.
if [[ ${STAMP_ACCEPT:-0} == 1 ]]; then
  [[ -f $output ]] || { echo "stamp.sh: $output does not exist to accept" >&2; exit 1; }
  echo "$hash" > "$output.hash"
  echo "== $output accepted as built"
  exit 0
fi

# Run the stage, and stamp its output only on success
echo "== building $output (log $log)"
rm -f "$output.hash"
mkdir -p "$(dirname "$log")"
start=$SECONDS
if (( quiet )); then
  "$@" > "$log" 2>&1 || { tail -20 "$log"; echo "stamp.sh: $output failed, see $log" >&2; exit 1; }
else
  "$@" 2>&1 | tee "$log"
fi
[[ -f $output ]] || { echo "stamp.sh: $output was not written" >&2; exit 1; }
echo "$hash" > "$output.hash"
echo "== $output done in $((SECONDS - start)) s"
