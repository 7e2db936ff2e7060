#!/usr/bin/env bash
# Cell count of the whole RTL at a given CORR_LANES, mapped to the RVT SS cells.
# Usage: scripts/count_cells.sh LANES   (writes build/count/countLANES.log)
set -euo pipefail
lanes=${1:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/count
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"

# LIBERTY
for group in SIMPLE AO OA; do
  zcat "$libs/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz" > "$work/$group.lib"
done
zcat "$libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" > "$work/INVBUF.lib"
cp "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/SEQ.lib"

# MACRO STUBS
cat > "$work/stubs.v" <<'STUBS'
(* blackbox *) module fakeram_256x128(input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule
STUBS

files=$(cd "$root" && python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('design.json'))['files']))")
cd "$work"
yosys -q -l "count$lanes.log" -p "
  read_liberty -lib SEQ.lib
  read_liberty -lib SIMPLE.lib
  read_verilog -lib stubs.v
  read_slang --top nuthatch_mad -G CORR_LANES=$lanes --ignore-assertions $files
  hierarchy -top nuthatch_mad
  synth -top nuthatch_mad -flatten
  dfflegalize -cell \$_DFF_P_ x
  techmap
  opt -fast
  dfflibmap -liberty SEQ.lib
  abc -liberty SIMPLE.lib -liberty AO.lib -liberty OA.lib -liberty INVBUF.lib
  opt_clean
  stat"
grep -E "^ +[0-9]+ cells$" "count$lanes.log" | tail -1
