#!/usr/bin/env bash
# ============================================================================
# check_xprop.sh : four-state check of control outputs after reset
# ============================================================================

set -uo pipefail

netlist=${1:-build/flow/results/asap7/iseran_fec/base/1_2_yosys.v}
work=${2:-build/checks/xprop}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram7_64x256.sv
testbench=tb/fec_xprop_tb.sv
time_limit=${XPROP_TIME_LIMIT:-300}

error() {
  echo "xprop ERROR: $*"
  exit 2
}

for file in "$netlist" "$sram_model" "$testbench"; do
  [ -f "$file" ] || error "$file not found"
done
command -v iverilog >/dev/null || error "iverilog not found"
mkdir -p "$work" || error "cannot create $work"

# ============================================================================
# Cell models
# ============================================================================

# The platform models cover the RVT cells only, so LVT and SLVT copies are
# made by renaming. Flop and latch outputs also get 10 ps, because in a
# zero-delay simulation a flop behind a clock gate would otherwise race the
# data launched by ungated flops on the same edge.
models=()
for flavor in L SL; do
  for source in "$cell_models"/asap7sc7p5t_*_RVT_TT_*.v "$cell_models"/empty.v; do
    [ -f "$source" ] || error "cell models not found in $cell_models"
    target=$work/$(basename "$source" .v)_$flavor.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
        "$source" > "$target" || error "cannot write $target"
    models+=("$target")
  done
done
grep -q "buf #(0.01)" "$work"/asap7sc7p5t_SEQ_*_L.v || error "no flop output found to delay in the SEQ models"

# ============================================================================
# Compile and run
# ============================================================================

start=$SECONDS
timeout "$time_limit" iverilog -g2012 -s fec_xprop_tb -o "$work/xprop.vvp" \
  "$testbench" "$netlist" "$sram_model" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
compile_seconds=$((SECONDS - start))
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  [ $status -eq 124 ] && error "compile stopped after $time_limit s"
  error "iverilog failed (exit $status), see $work/compile.log"
fi

start=$SECONDS
timeout "$time_limit" vvp -n "$work/xprop.vvp" > "$work/simulation.log" 2>&1
status=$?
run_seconds=$((SECONDS - start))
echo "xprop: $netlist compiled in $compile_seconds s, simulated in $run_seconds s"
if [ $status -ne 0 ]; then
  tail -20 "$work/simulation.log"
  [ $status -eq 124 ] && error "simulation stopped after $time_limit s"
  error "vvp failed (exit $status), see $work/simulation.log"
fi

# ============================================================================
# Verdict
# ============================================================================

grep "^XPROP\|^xprop_" "$work/simulation.log"
if grep -q "^XPROP FAIL" "$work/simulation.log"; then
  exit 1
fi
grep -q "^XPROP PASS" "$work/simulation.log" || error "no verdict in $work/simulation.log"
exit 0
