#!/usr/bin/env bash
# clock controllers in the netlist: functional clock, scan_clk, and two capture pulses
# usage: scripts/check_pulses.sh [NETLIST]
set -euo pipefail
results=build/flow/results/asap7/canberra_fs/eco
netlist=${1:-$results/6_final.v}
if [ -z "${1:-}" ] && [ ! -f "$netlist" ]; then
  netlist=$results/1_2_yosys.v
fi
[ -f "$netlist" ] || { echo "pulses: FAIL, no netlist $netlist"; exit 1; }
echo "pulses: netlist $netlist"
out=build/checks/pulses
rm -rf "$out"
mkdir -p "$out"

# The kit has Verilog for RVT cells only, so the LVT and SLVT cells are
# renamed copies of them, each with its own primitives.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for flavour in L R SL; do
  cat $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/\baltos_/altos_${flavour}_/g" -e "s/_udp_def_altos_/_udp_def_altos_${flavour}_/g" > "$out/cells_$flavour.v"
done

# empty models for physical-only cells; any other cell without a model fails
cat "$out"/cells_*.v tests/models/*.v rtl/models/*.v | awk '$1 == "module" { sub(/\(.*/, "", $2); print $2 }' | sort -u > "$out/modeled.txt"
grep -oE '^\s*[A-Za-z][A-Za-z0-9_]* +\\?[^ ]+ *\(' "$netlist" | awk '{ print $1 }' | sort -u |
  grep -vxE 'module|canberra_fs' > "$out/used.txt"
comm -23 "$out/used.txt" "$out/modeled.txt" > "$out/missing.txt"
grep -E '^(TAPCELL|FILLER|DECAP)' "$out/missing.txt" | sed 's/.*/module & ();\nendmodule/' > "$out/physical.v" || true
if grep -vqE '^(TAPCELL|FILLER|DECAP)' "$out/missing.txt"; then
  echo "pulses: FAIL, no model for: $(grep -vE '^(TAPCELL|FILLER|DECAP)' "$out/missing.txt" | tr '\n' ' ')"
  exit 1
fi

# clock pins to probe, found by instance name
instance() {
  grep -m1 -oE "^\s*$1 +\\\\$2[^ ]*" "$netlist" | awk '{ print $2 }' | grep . ||
    { echo "pulses: FAIL, no instance $2 of $1" >&2; return 1; }
}
flop='(DFFHQN|SDFH)[A-Za-z0-9_]*'
core_register=$(instance "$flop" 'u_core_registers\.')
core_memory=$(instance fakeram_256x128 'u_staging\.')
fl_register=$(instance "$flop" 'u_fragment_fifo\.u_write_side\.')
fl_memory=$(instance fakeregfile_64x64 'u_fragment_fifo\.')
ahb_register=$(instance "$flop" 'u_registers\.')
cat > "$out/probes.vh" <<PROBES
wire core_register = dut.$core_register .CLK;
wire core_memory = dut.$core_memory .clk;
wire fl_register = dut.$fl_register .CLK;
wire fl_memory = dut.$fl_memory .wclk;
wire ahb_register = dut.$ahb_register .CLK;
PROBES
cat "$out/probes.vh"

timeout 1800 iverilog -g2012 -I "$out" -o "$out/pulses.vvp" -s pulse_tb tests/pulse_tb.sv "$netlist" \
  tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v \
  "$out"/cells_*.v "$out/physical.v" 2> "$out/compile.log" ||
  { echo "pulses: FAIL, iverilog stopped, see $out/compile.log"; exit 1; }
timeout 1800 vvp -n "$out/pulses.vvp" | tee "$out/simulation.log"
grep -q '^pulses: PASS' "$out/simulation.log"
