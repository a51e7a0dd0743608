#!/usr/bin/env bash
# ASAP7 cell models for netlist simulation
#
# Usage: tests/scan/cell_models.sh LIB_DIR OUT_FILE
# Liberty functions give the logic and flop cells. The clock gates have no function in
# Liberty, so their latch model is written here.
set -euo pipefail

lib_dir=$1
out=$2
mkdir -p "$(dirname "$out")"

libs=$(ls "$lib_dir"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_{RVT,LVT,SLVT}_TT_*.lib)
script=""
for lib in $libs; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$script write_verilog -noattr $out.liberty" >"$out.log" 2>&1

# Write one latch-based model per clock gate
{
  cat "$out.liberty"
  for cell in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' $libs | sed 's/.*( *//' | sort -u); do
    cat <<EOF

module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
  done

  # Physical-only cells
  for cell in TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL; do
    grep -q "^module $cell" "$out.liberty" || printf '\nmodule %s ();\nendmodule\n' "$cell"
  done
} >"$out"
rm -f "$out.liberty"
echo "cell models: $(grep -c '^module' "$out") cells in $out"
