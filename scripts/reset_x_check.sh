#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

rtl_dir=rtl
work_dir=build/reset_x/main

usage() {
  echo "usage: scripts/reset_x_check.sh [--rtl DIR] [--work DIR]" >&2
  echo "  --rtl DIR   RTL folder to check (default rtl)" >&2
  echo "  --work DIR  output folder under build/reset_x (default build/reset_x/main)" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case "$1" in
    --rtl) rtl_dir=${2:?}; shift 2 ;;
    --work) work_dir=${2:?}; shift 2 ;;
    -h|--help) usage ;;
    *) usage ;;
  esac
done

fail() {
  echo "RESET-X FAIL: $*"
  exit 1
}

# Keep every output under build/reset_x
case "$(realpath -m "$work_dir")/" in
  "$(realpath -m build/reset_x)"/?*) ;;
  *) fail "work folder $work_dir is not under build/reset_x" ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[[ -f "$rtl_dir/pce_pkg.sv" ]] || fail "no pce_pkg.sv in $rtl_dir"

mkdir -p "$work_dir"

# List sources with the package first
sources=("$rtl_dir/pce_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ "$(basename "$file")" == pce_pkg.sv ]] || sources+=("$file")
done
sources+=(tb/sram/*.sv tests/reset_x/icg_cell.sv tests/reset_x/reset_x_tb.sv)

# Compile
echo "== compiling ${#sources[@]} files from $rtl_dir"
start=$SECONDS
if ! iverilog -g2012 -s reset_x_tb -o "$work_dir/reset_x.vvp" "${sources[@]}" > "$work_dir/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$work_dir/compile.log" | head -40
  fail "iverilog could not compile the design, see $work_dir/compile.log"
fi

# Icarus makes such processes sensitive to the whole vector, which is safe here.
notes=$(grep -c "constant selects in always_" "$work_dir/compile.log" || true)
echo "compiled, $notes notes on constant selects in always_* processes"
grep -v "constant selects in always_" "$work_dir/compile.log" || true

# Simulate
echo "== simulating"
status=0
vvp -n "$work_dir/reset_x.vvp" > "$work_dir/sim.log" 2>&1 || status=$?
grep -v '^\(.*: \)\?\$finish called' "$work_dir/sim.log" || true
echo "run time $((SECONDS - start)) s, log in $work_dir/sim.log"

result=$(grep '^RESET-X ' "$work_dir/sim.log" | tail -n 1 || true)
if [[ $status -ne 0 || "$result" != "RESET-X PASS" ]]; then
  [[ "$result" == "RESET-X FAIL"* ]] && exit 1
  fail "simulation ended with status $status and no result line"
fi
