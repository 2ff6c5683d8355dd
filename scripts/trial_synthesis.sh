#!/usr/bin/env bash
# cell count of the whole block at a given number of queue entries per die
# usage: scripts/trial_synthesis.sh ENTRIES [OUT]
set -euo pipefail
entries=${1:?entries per die}
out=${2:-build/trial_synthesis/e$entries}
mkdir -p "$out"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# slow-corner RVT views, unpacked where yosys can read them
for group in AO OA SIMPLE INVBUF; do
  zcat $libs/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$out/$group.lib"
done
cp $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/SEQ.lib"
sed "s/ENTRIES_PER_DIE = [0-9]*;/ENTRIES_PER_DIE = $entries;/" rtl/fs_pkg.sv > "$out/fs_pkg.sv"

# memories as black boxes
cat > "$out/memories.v" <<'VERILOG'
(* blackbox *)
module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
VERILOG

sources=$(ls rtl/*.sv | grep -v fs_pkg | tr '\n' ' ')
liberty="-liberty $out/AO.lib -liberty $out/OA.lib -liberty $out/SIMPLE.lib -liberty $out/INVBUF.lib -liberty $out/SEQ.lib"
cat > "$out/synth.ys" <<SCRIPT
read_liberty -lib $out/AO.lib $out/OA.lib $out/SIMPLE.lib $out/INVBUF.lib $out/SEQ.lib $libs/fakeregfile_64x64.lib
read_slang $out/fs_pkg.sv $sources $out/memories.v --top canberra_fs
hierarchy -top canberra_fs
synth -flatten -top canberra_fs
dfflibmap -liberty $out/SEQ.lib -dont_use *x4*
abc -D 1111 $liberty -dont_use *x1p* -dont_use *xp*
opt_clean
stat
SCRIPT
TMPDIR=/tmp yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null 2>&1
cells=$(grep -E '^ +[0-9]+ cells$' "$out/synth.log" | tail -1 | awk '{print $1}')
flops=$(grep -E 'DFFHQNx1_ASAP7_75t_R$' "$out/synth.log" | tail -1 | awk '{print $1}')
[ -n "$cells" ] || { echo "no cell count in $out/synth.log"; exit 1; }
echo "entries $entries cells $cells flops $flops"
