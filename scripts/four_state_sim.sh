#!/bin/bash
# Four-state reset simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--netlist FILE] [--fault] [--out DIR] [--cycles N] [--seed N] [--timeout SECONDS]" >&2
  exit 2
}

netlist=""
fault=0
out=build/four_state
cycles=1200
seed=1
limit=1800
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --fault) fault=1; shift ;;
    --out) out=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "four_state_sim: $*"
  echo "four_state_sim: FAIL"
  exit 1
}

# Check the tools and kit views
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "four_state_sim: $(iverilog -V 2>&1 | head -1)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
for file in $sram_models $cell_model $cell_primitives tb/four_state_tb.sv design.json; do
  [ -f "$file" ] || fail "missing $file"
done
[ "$fault" = 0 ] || [ -z "$netlist" ] || fail "--fault applies to the RTL only"

# Keep the work folder apart from the flow folder and the checkout, also through links
inside() {
  case "$1/" in
    "$2"/*) return 0 ;;
  esac
  return 1
}
for work in "$(realpath -ms "$out")" "$(realpath -m "$out")"; do
  for flow in "$(realpath -ms build/flow)" "$(realpath -m build/flow)"; do
    if inside "$work" "$flow" || inside "$flow" "$work"; then
      fail "the work folder $out lies in or holds the flow folder"
    fi
  done
  for checkout in "$(realpath -s .)" "$(realpath .)"; do
    inside "$checkout" "$work" && fail "the work folder $out holds the repository"
  done
done
rm -rf "$out"
mkdir -p "$out"

# Collect the design sources
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing $netlist"
  label="netlist $netlist"

  # Give every flop output 100 ps, so a flop behind a zero-delay clock gate or buffer
  # still samples the value from before the edge.
  sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' \
    "$cell_model" > "$out/sg13g2_stdcell_q_delay.v"
  delayed=$(grep -c 'buf #(0.1)' "$out/sg13g2_stdcell_q_delay.v")
  [ "$delayed" -gt 0 ] || fail "no flop output found to delay in $cell_model"
  echo "four_state_sim: $delayed flop outputs delayed by 100 ps in the run-time cell models"
  sources="$netlist $out/sg13g2_stdcell_q_delay.v"
else
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read the file list in design.json"
  label="RTL"
  if [ "$fault" = 1 ]; then
    # Remove the reset of the host TREADY register in a copy of the RTL
    mkdir -p "$out/rtl"
    cp $rtl "$out/rtl/"
    sed -i '/if (!rst_n) begin/,/end else begin/ {/s_axis_tready <= 1.b0;/d}' "$out/rtl/host_demux.sv"
    changed=$(diff rtl/host_demux.sv "$out/rtl/host_demux.sv" | grep -c '^<')
    [ "$changed" = 1 ] || fail "fault not applied: $changed lines changed in host_demux.sv"
    echo "four_state_sim: fault: s_axis_tready register without reset in $out/rtl/host_demux.sv"
    diff rtl/host_demux.sv "$out/rtl/host_demux.sv" | sed 's/^/four_state_sim:   /'
    label="RTL with s_axis_tready reset removed"
    rtl=$(for file in $rtl; do echo "$out/rtl/$(basename "$file")"; done)
  fi
  sources="$rtl $cell_model"
fi

# Compile
known_notes='sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\*'
echo "four_state_sim: compiling the $label"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
  tb/four_state_tb.sv $sources $cell_primitives $sram_models > "$out/compile.log" 2>&1
status=$?
grep -v "$known_notes" "$out/compile.log" | sed 's/^/four_state_sim:   /' | head -20
[ "$status" = 0 ] || fail "compile failed, see $out/compile.log"

# Accept only the two known limits of Icarus 13, which change no result here
echo "four_state_sim: $(grep -c "$known_notes" "$out/compile.log") notes on ifnone paths in the kit's" \
  "cell models and on sensitivity to whole vectors in always_comb, ignored"
unsupported=$(grep -v "$known_notes" "$out/compile.log" | grep -c 'sorry')
[ "$unsupported" = 0 ] || fail "Icarus does not support $unsupported constructs, see $out/compile.log"
echo "four_state_sim: compiled in $((SECONDS - start)) s"

# Simulate
echo "four_state_sim: simulating $cycles cycles per traffic phase, seed $seed"
start=$SECONDS
timeout "$limit" vvp -n "$out/four_state.vvp" +cycles="$cycles" +seed="$seed" 2>&1 | tee "$out/sim.log"
status=$?
echo "four_state_sim: simulated in $((SECONDS - start)) s"
[ "$status" != 124 ] || fail "simulation timed out after $limit s"
[ "$status" = 0 ] || fail "vvp exited with $status"
errors=$(grep -c '^ERROR\|^FATAL' "$out/sim.log")
[ "$errors" = 0 ] || fail "$errors assertion errors in the simulation"
verdict=$(grep -E '^four_state: (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
[ "$verdict" = "four_state: PASS" ] || fail "the testbench did not pass on the $label"
echo "four_state_sim: PASS on the $label"
