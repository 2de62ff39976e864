#!/usr/bin/env bash
# Four-state reset simulation of kearney_sdm in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/reset_xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7

# Design files, as designs/kearney_sdm.json lists them
mapfile -t files < <(python3 -c '
import json
print("\n".join(json.load(open("designs/kearney_sdm.json"))["files"]))
')

# Icarus takes neither the unpacked array ports nor the whole-array
# assignments of the RTL, so Yosys elaborates it first. Processes become
# multiplexers, and the optimization keeps every unknown as it is.
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
  read_liberty -lib $cells/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_slang --ignore-assertions ${files[*]} --top kearney_sdm
  hierarchy -top kearney_sdm
  proc
  opt -keepdc
  bwmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $out/kearney_sdm_elaborated.v
"

# The clock gate cell comes from the kit's models, whose specify blocks
# Icarus only reports as unsupported
iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$out/kearney_sdm_elaborated.v" sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v \
  -l "$cells/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/reset_xcheck_tb.sv \
  2>&1 | { grep -v "sorry: ifnone" || true; }
vvp -n "$out/reset_xcheck.vvp" | tee "$out/reset_xcheck.log"
grep -qx "RESET XCHECK PASS" "$out/reset_xcheck.log"
