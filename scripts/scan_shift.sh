#!/usr/bin/env bash
# Scan shift check

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

level=${1:-}
variant=${VARIANT:-base}
stage=${STAGE:-3_place}
threads=${THREADS:-4}
start=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $level: $*"
  exit 1
}

case $level in
  acl_tree | acl_merge)
    blocks=$level
    chains=2
    partitions=()
    clocks=(--clock clk)
    ;;
  plaster_acl)
    blocks="plaster_acl acl_tree acl_merge"
    chains=13
    partitions=(--partition acl_tree:2 --partition acl_merge:2)
    clocks=(--clock clk --clock hclk)
    ;;
  *)
    echo "usage: $0 acl_tree|acl_merge|plaster_acl [--fault SI|SE CHAIN]"
    exit 1
    ;;
esac

fault_pin=
if [ "${2:-}" = "--fault" ]; then
  fault_pin=${3:-}
  fault_chain=${4:-}
  [ -n "$fault_chain" ] || { echo "--fault needs a pin and a chain"; exit 1; }
fi

for tool in openroad iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models in $kit"

out=build/checks/scan/$level
if [ -n "$fault_pin" ]; then
  out=build/checks/scan/${level}_fault
fi
mkdir -p "$out"
rm -f "$out"/*.v "$out"/*.vvp "$out"/*.log

# Write one netlist per database
# The partitions enter the top as hardened blocks, so their netlists come
# from their own databases.
netlists=()
for block in $blocks; do
  database=${WORK:-build/flow}/results/asap7/$block/$variant/$stage.odb
  [ -f "$database" ] || fail "no database $database"
  echo "== netlist of $block from $database"
  cat > "$out/write_$block.tcl" <<EOF
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$block.v
EOF
  openroad -no_init -no_splash -exit -threads "$threads" "$out/write_$block.tcl" > "$out/write_$block.log" 2>&1 \
    || fail "write_verilog of $block failed, see $out/write_$block.log"
  [ -s "$out/$block.v" ] || fail "no netlist written for $block"
  netlists+=("$out/$block.v")
done

# Tie one pin low for the fault test
if [ -n "$fault_pin" ]; then
  echo "== fault: $fault_pin of one flop on chain $fault_chain tied low"
  python3 scripts/scan_shift_tb.py --top "$level" --chains "$chains" "${partitions[@]}" \
    --bench "$out/unused.v" --report "$out/unused.txt" \
    --fault "$fault_pin:$fault_chain:$out/${level}_fault.v" "${netlists[@]}" \
    || fail "could not insert the fault"
  netlists[0]=$out/${level}_fault.v
fi

# Trace the chains and write the bench
echo "== tracing the chains"
python3 scripts/scan_shift_tb.py --top "$level" --chains "$chains" "${partitions[@]}" "${clocks[@]}" \
  --bench "$out/scan_shift_tb.v" --report "$out/chains.txt" "${netlists[@]}"
trace_status=$?
[ $trace_status -le 2 ] && [ -f "$out/scan_shift_tb.v" ] || fail "trace failed"

# Derive the cell models
# The kit has models for RVT only, so the LVT and SLVT names are made from
# them. Every flop and latch output gets a 10 ps delay, because the models
# have none and a gated clock edge arrives some delta cycles late, which
# would leave each shift to the event order of the simulator.
echo "== cell models from $kit"
models=$out/cells
mkdir -p "$models"
sed 's/^\(\s*\)buf (Q/\1buf #0.01 (Q/' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$models/seq_R.v"
grep -q 'buf #0.01 (QN' "$models/seq_R.v" || fail "flop outputs not found in the SEQ models"
cells=("$models/seq_R.v")
for file in AO OA INVBUF SIMPLE; do
  cells+=("$(ls "$kit"/asap7sc7p5t_${file}_RVT_*.v)")
done
for flavour in L SL; do
  for file in "${cells[@]}"; do
    name=$(basename "$file" .v)
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$models/${name}_$flavour.v"
  done
done
cells+=("$kit/empty.v")
for file in "${cells[@]}"; do
  [ -f "$file" ] || fail "missing cell model $file"
done

# Compile and run
echo "== compiling"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$out/scan_shift_tb.v" "${netlists[@]}" \
  sim/*.v "${cells[@]}" "$models"/*_L.v "$models"/*_SL.v > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compile failed, see $out/compile.log"; }

echo "== shifting"
vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
sim_status=$?
grep -v "\$finish called\|^  cycle" "$out/sim.log"
verdict=$(grep -c "^SCAN SHIFT PASS" "$out/sim.log")

echo "run time $((SECONDS - start)) s"
if [ $sim_status -ne 0 ] || [ "$verdict" -ne 1 ]; then
  fail "shift simulation failed, see $out/sim.log"
fi
if [ $trace_status -ne 0 ]; then
  fail "the trace found broken chains, see $out/chains.txt"
fi
echo "SCAN SHIFT PASS: $level, $chains chains"
