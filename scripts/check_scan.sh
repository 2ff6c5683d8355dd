#!/usr/bin/env bash
# shift patterns through every scan chain of the stitched netlist
# usage: scripts/check_scan.sh NETLIST
set -euo pipefail
netlist=${1:?netlist written after the chains are stitched}
[ -f "$netlist" ] || { echo "scan: FAIL, no netlist $netlist"; exit 1; }
out=build/checks/scan
rm -rf "$out"
mkdir -p "$out"

# The kit has Verilog for RVT cells only, so the LVT and SLVT cells are
# renamed copies of them, each with its own primitives.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for flavour in L R SL; do
  cat $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/\baltos_/altos_${flavour}_/g" \
        -e "s/_udp_def_altos_/_udp_def_altos_${flavour}_/g" > "$out/cells_$flavour.v"
done

# empty models for physical-only cells; any other cell without a model fails
cat "$out"/cells_*.v tests/models/*.v rtl/models/*.v | awk '$1 == "module" { sub(/\(.*/, "", $2); print $2 }' | sort -u > "$out/modeled.txt"
grep -oE '^\s*[A-Za-z][A-Za-z0-9_]* +\\?[^ ]+ *\(' "$netlist" | awk '{ print $1 }' | sort -u |
  grep -vxE 'module|canberra_fs' > "$out/used.txt"
comm -23 "$out/used.txt" "$out/modeled.txt" > "$out/missing.txt"
grep -E '^(TAPCELL|FILLER|DECAP)' "$out/missing.txt" | sed 's/.*/module & ();\nendmodule/' > "$out/physical.v" || true
if grep -vqE '^(TAPCELL|FILLER|DECAP)' "$out/missing.txt"; then
  echo "scan: FAIL, no model for: $(grep -vE '^(TAPCELL|FILLER|DECAP)' "$out/missing.txt" | tr '\n' ' ')"
  exit 1
fi

# A chain may be a quarter longer than an even share of the scan flops
# before the marker is given up; balance is judged on the measured lengths.
flops=$(grep -cE '^\s*SDFH' "$netlist") || true
[ "$flops" -ge 16 ] || { echo "scan: FAIL, $flops scan flops in $netlist"; exit 1; }
bound=$((flops / 16 * 5 / 4 + 8))
echo "scan: $flops scan flops in $netlist, chains up to $bound flops allowed"

timeout 1800 iverilog -g2012 -o "$out/scan.vvp" -s scan_tb tests/scan_tb.sv "$netlist" \
  tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v \
  "$out"/cells_*.v "$out/physical.v" 2> "$out/compile.log" ||
  { echo "scan: FAIL, iverilog stopped, see $out/compile.log"; exit 1; }
timeout 3600 vvp -n "$out/scan.vvp" +bound=$bound | tee "$out/simulation.log"
grep -q '^scan: PASS' "$out/simulation.log"
