#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
start=$SECONDS

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# Take an optional replacement for one RTL file
replacement=
if [ "${1:-}" = "--replace" ]; then
  replacement=${2:-}
  [ -f "$replacement" ] || fail "no replacement file '$replacement'"
fi

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

out=build/checks/four_state
mkdir -p "$out"
rm -f "$out/four_state.vvp" "$out/compile.log" "$out/sim.log"

# Collect the design files
files=()
while read -r file; do
  if [ -n "$replacement" ] && [ "$(basename "$file")" = "$(basename "$replacement")" ]; then
    echo "using $replacement in place of $file"
    file=$replacement
  fi
  [ -f "$file" ] || fail "missing design file $file"
  files+=("$file")
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || fail "design.json lists no files"

# The clock gate comes from the kit model
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing kit model $cells"
[ -f tb/four_state_tb.v ] || fail "missing tb/four_state_tb.v"

echo "== compiling ${#files[@]} design files"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb tb/four_state_tb.v "${files[@]}" sim/*.v "$cells" \
  > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compile failed, see $out/compile.log"; }

echo "== simulating"
vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "\$finish called" "$out/sim.log"
echo "run time $((SECONDS - start)) s"

if [ $status -ne 0 ] || [ "$(grep -c '^FOUR STATE PASS$' "$out/sim.log")" -ne 1 ]; then
  fail "see $out/sim.log"
fi
echo "FOUR STATE PASS: whole RTL"
