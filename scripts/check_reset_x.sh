#!/usr/bin/env bash
# no control output unknown after reset, in a four-state simulation
# usage: scripts/check_reset_x.sh [RTL_PATCH...]
set -euo pipefail
out=build/checks/reset_x
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$out"
mkdir -p "$out"

# sources, with any patches applied to a copy
cp -r rtl "$out/rtl"
for patch_file in "$@"; do
  patch -d "$out" -p1 --quiet < "$patch_file"
done
sources=$(jq -r '.files[]' design.json | sed "s|^|$out/|" | tr '\n' ' ')

# Icarus 13 cannot elaborate the RTL (named struct assignment patterns, and
# unpacked array elements and slices on output ports inside generate loops),
# so yosys flattens it to generic gates first. Its registers carry no initial
# value, so they still start unknown in simulation.
cat > "$out/gates.ys" <<SCRIPT
read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_verilog -lib tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v
read_slang $sources --top canberra_fs
synth -flatten -top canberra_fs
write_verilog -noattr $out/gates.v
SCRIPT
TMPDIR=/tmp timeout 1200 yosys -q -l "$out/gates.log" "$out/gates.ys" > /dev/null ||
  { echo "reset_x: FAIL, yosys stopped, see $out/gates.log"; exit 1; }

# simulation with the memory models and the kit's clock cells
timeout 1200 iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/reset_x_tb.sv "$out/gates.v" \
  tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  2> "$out/compile.log" || { echo "reset_x: FAIL, iverilog stopped, see $out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/reset_x.vvp" | tee "$out/simulation.log"
grep -q '^reset_x: PASS' "$out/simulation.log"
