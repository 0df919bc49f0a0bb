#!/bin/bash
# Usage: metal_bench.sh [--design FILE] FOLDER [FAULT]
# Builds the testbench of FOLDER with Verilator on two threads and makes the
# runs of designs/xbar_top_eco.json, or of the design file given. A FAULT
# patch, written against build/metal or another folder two levels deep, is
# applied to a copy of FOLDER first. The exit status is 1 when a run fails.
set -uo pipefail
design_file=designs/xbar_top_eco.json
if [ "${1:-}" = --design ]; then
  design_file=$2
  shift 2
fi
folder=$1
fault=${2:-}

fail() {
  echo "metal_bench: $*" >&2
  exit 2
}

for tool in verilator python3 patch; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$folder/rtl/files.f" ] || fail "missing $folder/rtl/files.f, run make metal-source"
[ -f "$design_file" ] || fail "missing $design_file"

# fault copy
out=$folder/bench
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "missing $fault"
  name=$(basename "$fault" .patch)
  out=$folder/faults/$name
  rm -rf "$out"
  mkdir -p "$out/source"
  cp -r "$folder/rtl" "$folder/model" "$folder/tb" "$out/source/"
  patch --quiet --no-backup-if-mismatch -p3 -d "$out/source" < "$fault" || fail "$fault does not apply to $folder"
  sed -i "s#^$folder/#$out/source/#" "$out/source/rtl/files.f"
  sources=$out/source
else
  rm -rf "$out"
  mkdir -p "$out"
  sources=$folder
fi

# the kit cells that the RTL instantiates, from their Liberty functions
cat > "$out/cells.sv" <<'CELLS'
module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  assign GCLK = CLK & enabled;
endmodule
CELLS

# build
mapfile -t design < <(sed -e 's#//.*##' -e '/^\s*$/d' "$sources/rtl/files.f")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --x-initial unique --x-assign unique --Mdir "$out/obj" \
  --top-module xbar_tb -o bench "$out/cells.sv" "${design[@]}" "$sources/model/xbar_model.sv" \
  "$sources/tb/xbar_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# runs
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file")
[ -n "$period" ] && [ ${#runs[@]} -gt 0 ] && [ -n "${runs[0]}" ] || fail "no period or no runs in $design_file"
failed=0
for run in "${runs[@]}"; do
  log=$out/run.$(echo $run | tr -d '+' | tr ' ' ',').log
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
  # the lines after the bench's own are Verilator's report
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run: $(grep -m 1 -B 1 'BENCH FAIL' "$log" | head -1)"
    failed=1
  fi
done
exit $failed
