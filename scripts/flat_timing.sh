#!/usr/bin/env bash
# Flat timing of the top with its tiles

set -u -o pipefail
cd "$(dirname "$0")/.."

tile_out=build/signoff/pce_tile
top_out=build/signoff/chambray_pce
work=build/flat
modes="func shift"
corners="SS FF"
skew_limit=100
insertion_limit=595

usage() {
  echo "usage: scripts/flat_timing.sh [--tile DIR] [--top DIR] [--work DIR] [--modes LIST] [--corners LIST]" >&2
  echo "  --tile DIR      the tile's sign-off output (default $tile_out)" >&2
  echo "  --top DIR       the top's sign-off output (default $top_out)" >&2
  echo "  --work DIR      output folder under build/flat (default $work)" >&2
  echo "  --modes LIST    modes to time (default \"$modes\")" >&2
  echo "  --corners LIST  corners to time (default \"$corners\")" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case "$1" in
    --tile) tile_out=${2:?}; shift 2 ;;
    --top) top_out=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --modes) modes=${2:?}; shift 2 ;;
    --corners) corners=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

STA=${STA:-sta}
THREADS=${THREADS:-4}
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# Keep every output under build/flat
case "$(realpath -m "$work")/" in
  "$(realpath -m build/flat)"/*) ;;
  *) echo "FLAT FAIL: work folder $work is not under build/flat"; exit 1 ;;
esac
mkdir -p "$work"

# Library lists from the platform settings, unless make passed them down
if [[ -z ${SS_LIBS:-} || -z ${FF_LIBS:-} || -z ${MACRO_LIBS:-} ]]; then
  : "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow scripts}"
  eval "$(make -s --no-print-directory --eval='flat-libraries: ; @echo SS_LIBS=\"$(SS_LIBS)\" FF_LIBS=\"$(FF_LIBS)\" MACRO_LIBS=\"$(MACRO_LIBS)\"' flat-libraries)"
fi

# Check every input before the first session
missing=()
for file in "$tile_out/layout/final.v" "$top_out/layout/final.v"; do
  [[ -s $file ]] || missing+=("$file")
done
for corner in $corners; do
  for file in "$tile_out/parasitics/$corner.spef" "$top_out/parasitics/$corner.spef"; do
    [[ -s $file ]] || missing+=("$file")
  done
done
for mode in $modes; do
  [[ -s constraints/chambray_pce.$mode.sdc ]] || missing+=("constraints/chambray_pce.$mode.sdc")
done
for corner in $corners; do
  case $corner in
    SS) libs=$SS_LIBS ;;
    FF) libs=$FF_LIBS ;;
    *) missing+=("libraries of corner $corner") ; continue ;;
  esac
  for file in $libs $MACRO_LIBS; do
    [[ -s $file ]] || missing+=("$file")
  done
done
if [[ ${#missing[@]} -gt 0 ]]; then
  for file in "${missing[@]}"; do
    echo "FAIL missing input: $file"
  done | tee "$work/summary.txt"
  echo "FLAT FAIL: ${#missing[@]} input(s) missing"
  exit 1
fi

# Copy the flop libraries without the condition on the clock gates' falling
# clock arc. With it, OpenSTA passes no rising edge through a gate whose test
# enable is held at 1, which leaves every gated register unclocked in shift mode.
liberty=$work/liberty
mkdir -p "$liberty"
corner_libs() {
  local lib copy
  for lib in "$@"; do
    if [[ $(basename "$lib") == *_SEQ_* ]]; then
      copy=$liberty/$(basename "${lib%.gz}")
      if [[ ! -s $copy || $lib -nt $copy ]]; then
        zcat -f "$lib" | sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' > "$copy"
      fi
      echo "$copy"
    else
      echo "$lib"
    fi
  done
}

value() {
  awk -F'\t' -v key="$1" '$1 == key { print $2 }' "$session/results.tsv"
}

# True when a figure is on the wrong side of its limit. A figure that the
# session did not give fails, and "none" (no path) passes.
breaks() {
  local name=$1 figure=$2 compare=$3 limit=$4
  [[ $figure == none ]] && return 1
  if [[ ! $figure =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    fail "$mode $corner: the session gave no $name"
    return 1
  fi
  awk -v figure="$figure" -v limit="$limit" "BEGIN { exit !(figure $compare limit) }"
}

summary=$work/summary.txt
rows=()
details=()
copies=0

# One session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    case $corner in
      SS) libs=$SS_LIBS ;;
      FF) libs=$FF_LIBS ;;
    esac
    session=$work/$mode/$corner
    mkdir -p "$session"
    rm -f "$session/results.tsv"
    echo "== $mode $corner: timing in $session"
    start=$SECONDS
    FLAT_OUT=$session FLAT_LIBS="$(corner_libs $libs $MACRO_LIBS | tr '\n' ' ')" \
      FLAT_TOP=chambray_pce FLAT_TILE=pce_tile FLAT_CLOCK=clk \
      FLAT_SDC=constraints/chambray_pce.$mode.sdc \
      TILE_NETLIST=$tile_out/layout/final.v TOP_NETLIST=$top_out/layout/final.v \
      TILE_SPEF=$tile_out/parasitics/$corner.spef TOP_SPEF=$top_out/parasitics/$corner.spef \
      "$STA" -no_init -no_splash -threads "$THREADS" -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1
    status=$?
    grep -E "^(  no parasitics|  no clock edge|[a-z_]+ {2,}[^ ])" "$session/sta.log" | sed 's/^/   /'
    if [[ $status -ne 0 || ! -f $session/results.tsv ]] || ! grep -q "^session: done" "$session/sta.log"; then
      grep -E "^Error" "$session/sta.log" | head -5
      fail "$mode $corner: the session did not finish (see $session/sta.log)"
      rows+=("$(printf '%-6s %-6s %s' "$mode" "$corner" "no result")")
      continue
    fi
    echo "   $((SECONDS - start)) s"

    unannotated=$(awk -F'\t' '$1 ~ /^(unannotated|partial)_nets$/ { sum += $2; found++ } END { if (found == 2) print sum }' \
      "$session/results.tsv")
    setup_wns=$(value setup_wns)
    hold_wns=$(value hold_wns)
    skew=$(printf '%s\n' "$(value setup_skew)" "$(value hold_skew)" | sort -g | tail -1)
    insertion_max=$(value insertion_max)
    copies=$(value tile_copies)

    # Judge the session
    unclocked=$(value unclocked_pins)
    breaks "count of unannotated nets" "$unannotated" '>' 0 && fail "$mode $corner: $unannotated loaded nets without parasitics"
    breaks "setup WNS" "$setup_wns" '<' 0 && fail "$mode $corner: setup WNS $setup_wns ps at $(value setup_worst_endpoint)"
    breaks "hold WNS" "$hold_wns" '<' 0 && fail "$mode $corner: hold WNS $hold_wns ps at $(value hold_worst_endpoint)"
    breaks "clock skew" "$skew" '>' $skew_limit && fail "$mode $corner: clock skew $skew ps over $skew_limit ps"
    breaks "insertion delay" "$insertion_max" '>' $insertion_limit && \
      fail "$mode $corner: insertion delay $insertion_max ps over $insertion_limit ps at $(value insertion_max_pin)"
    breaks "count of unclocked pins" "$unclocked" '>' 0 && fail "$mode $corner: $unclocked register clock pins get no clock edge"

    rows+=("$(printf '%-6s %-6s %9s %11s %9s %11s %7s %6s %9s %9s' "$mode" "$corner" \
      "$setup_wns" "$(value setup_tns)" "$hold_wns" "$(value hold_tns)" "$unannotated" "$skew" \
      "$(value insertion_min)" "$insertion_max")")
    details+=("$mode $corner" \
      "  worst setup endpoint   $(value setup_worst_endpoint)" \
      "  worst hold endpoint    $(value hold_worst_endpoint)" \
      "  setup skew pins        $(value setup_skew_pins) ($(value setup_skew) ps)" \
      "  hold skew pins         $(value hold_skew_pins) ($(value hold_skew) ps, an upper bound; $(value hold_skew_credited) ps with the common-path credit)" \
      "  longest insertion      $(value insertion_max_pin) ($insertion_max ps)" \
      "  shortest insertion     $(value insertion_min_pin) ($(value insertion_min) ps)" \
      "  insertion in the tiles $(value insertion_tile_range) ps, in the top $(value insertion_top_range) ps")
  done
done

# Summary table
{
  echo "Flat timing of chambray_pce with $copies pce_tile copies (times in ps)"
  echo "tile: $tile_out"
  echo "top:  $top_out"
  echo
  printf '%-6s %-6s %9s %11s %9s %11s %7s %6s %9s %9s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    unannot skew "ins. min" "ins. max"
  printf '%s\n' "${rows[@]}"
  echo
  echo "Limits: slack 0, unannotated nets 0, skew $skew_limit, insertion delay $insertion_limit."
  echo "Skew is launch to capture, with derates and without uncertainty, the larger of the setup skew,"
  echo "with the common-path credit, and an upper bound of the hold skew (see scripts/flat_timing.tcl)."
  echo "Insertion delay runs from the clk port to every flop and SRAM clock pin of both levels,"
  echo "early arrival for the minimum and late for the maximum."
  echo
  printf '%s\n' "${details[@]}"
  echo
  echo "Worst paths, skew reports and every clock pin's arrival are in $work/MODE/CORNER/."
} > "$summary"
cat "$summary"

if [[ $failures -gt 0 ]]; then
  echo "FLAT FAIL: $failures problem(s)"
  exit 1
fi
echo "FLAT PASS"
