#!/usr/bin/env bash
set -u

work=${WORK_DIR:-build/four_state}
rtl=rtl
mkdir -p "$work"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "four_state: FAIL (iverilog is not installed; apt package iverilog)"
  exit 2
fi

# the ingress ready register loses its reset in a copy of the RTL, and the run must then fail
if [ "${1:-}" = "--unreset-ready" ]; then
  rtl=$work/rtl
  rm -rf "$rtl"
  cp -r rtl "$rtl"
  sed -i "s/^\(\s*\)ready <= 1'b0;/\1ready <= ready;/" "$rtl/dfa_ingress.sv"
  if ! grep -q "^\s*ready <= ready;" "$rtl/dfa_ingress.sv"; then
    echo "four_state: FAIL (the reset of the ready register was not found in dfa_ingress.sv)"
    exit 2
  fi
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--unreset-ready]"
  exit 2
fi

# SRAM and clock gate models
# The packet and transition banks get plain models, because the kit's transition bank model ORs each write into the
# old row, which leaves an unwritten row unknown. A read without ce_in returns X, as in the project's own models.
models=$work/models.v
{
  for size in 256x64:64 256x128:128; do
    name=fakeram_${size%%:*}
    bits=${size##*:}
    cat << EOF
module $name (clk, rd_out, we_in, ce_in, addr_in, wd_in);
  input clk;
  output reg [$((bits - 1)):0] rd_out;
  input we_in;
  input ce_in;
  input [7:0] addr_in;
  input [$((bits - 1)):0] wd_in;

  reg [$((bits - 1)):0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !\$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && (we_in !== 1'b0 || \$isunknown(addr_in))) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= 'x;
      end
    end
    if (ce_in === 1'b1 && !\$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

EOF
  done
  cat << 'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
EOF
} > "$models"

sources=("$rtl/dfa_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/dfa_pkg.sv" ] || sources+=("$file")
done

# Icarus skips the concurrent assertions, which the bench runs check.
start=$(date +%s)
if ! iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s four_state_tb \
    tb/four_state_tb.sv "${sources[@]}" sim/fakeram7_64x28.sv sim/fakeregfile_64x64.sv "$models" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "four_state: FAIL (iverilog could not compile the RTL)"
  exit 2
fi
vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -v "^VCD" "$work/simulation.log"
echo "run time $(($(date +%s) - start)) s"
if [ $status -ne 0 ] || ! grep -q "^four_state: PASS" "$work/simulation.log"; then
  grep -q "^four_state: FAIL" "$work/simulation.log" || echo "four_state: FAIL (the simulation did not finish)"
  exit 1
fi
