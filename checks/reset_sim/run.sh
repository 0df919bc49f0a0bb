#!/bin/bash
# Usage: checks/reset_sim/run.sh [--patch FILE | --files LIST] [--early-ready] [--bank-drain] [--out DIR] [NETLIST...]
# Without netlists the RTL of rtl/files.f is simulated, with --patch applied
# to a copy of it, or the RTL that LIST names. Netlists are simulated with
# the kit's RVT cell models and models of the other flavors written from
# Liberty. --early-ready checks the rule of release 1.4, under which
# cfg_in_ready is low one cycle earlier. --bank-drain checks the rule of
# release 1.6.1, under which bank_we and bank_addr are low from A + 7.
# The files are written under DIR, by default build/checks/reset_sim.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "$*"
  echo "RESET SIM FAIL"
  exit 1
}

patch_file=
list=rtl/files.f
base=build/checks/reset_sim
early=()
drain=()
while [ $# -gt 0 ]; do
  case $1 in
    --early-ready)
      early=(+early_ready)
      shift
      ;;
    --bank-drain)
      drain=(+bank_drain)
      shift
      ;;
    --files)
      [ $# -ge 2 ] || fail "--files needs a file list"
      list=$2
      shift 2
      ;;
    --out)
      [ $# -ge 2 ] || fail "--out needs a folder"
      base=$2
      shift 2
      ;;
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      patch_file=$2
      shift 2
      ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
netlists=("$@")

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# kit cell models, read in place
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=()
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  file=$kit/asap7sc7p5t_$group.v
  [ -f "$file" ] || fail "missing kit model $file"
  kit_models+=("$file")
done

# design sources
if [ ${#netlists[@]} -gt 0 ]; then
  [ -z "$patch_file" ] || fail "--patch applies to the RTL only"
  [ "$list" = rtl/files.f ] || fail "--files names RTL, not netlists"
  out=$base/netlist
  rm -rf $out
  mkdir -p $out
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
  done
  checks/cell_models.py "${netlists[@]}" --skip "${kit_models[@]}" -o $out/cells.v > $out/cells.log 2>&1 \
    || fail "cell models: $(tail -1 $out/cells.log)"
  sources=("${netlists[@]}" $out/cells.v)
else
  out=$base/rtl
  rm -rf $out
  mkdir -p $out
  if [ -n "$patch_file" ]; then
    [ "$list" = rtl/files.f ] || fail "--patch applies to rtl/ only, not with --files"
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    out=$base/patched
    rm -rf $out
    mkdir -p $out
    cp -r rtl $out/rtl
    patch -s -p1 -d $out < "$patch_file" || fail "$patch_file does not apply to rtl/"
    list=$out/rtl/files.f
    sed -i "s#^rtl/#$out/rtl/#" $list
  fi
  [ -f "$list" ] || fail "missing $list"
  mapfile -t sources < <(sed -e 's#//.*##' -e 's/#.*//' -e '/^\s*$/d' "$list")
  for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "$list names missing $source"
  done
fi

# Icarus does not support the edge-sensitive ifnone paths of the kit flops,
# which carry only timing, so those messages are left out of the log.
start=$(date +%s)
timeout ${RESET_SIM_COMPILE_SECONDS:-1800} iverilog -g2012 -s xbar_reset_tb -o $out/reset_tb.vvp \
  checks/reset_sim/reset_tb.sv "${sources[@]}" "${kit_models[@]}" 2>&1 \
  | grep -v "sorry: ifnone with an edge-sensitive path" > $out/compile.log
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "compile timed out, see $out/compile.log"
if grep -q "delayed signal .* will not be driven" $out/compile.log; then
  fail "$(command -v iverilog) leaves the kit flops' delayed clock and data undriven, use Icarus 13 or later"
fi
[ $status -eq 0 ] || { head -20 $out/compile.log; fail "compile failed, see $out/compile.log"; }
compiled=$(date +%s)
echo "compiled in $((compiled - start)) s"

# one run from unknown inputs and one from random inputs
verdict=PASS
for name in unknown random; do
  plusargs=("${early[@]}" "${drain[@]}")
  [ $name = random ] && plusargs+=(+random +seed=${RESET_SIM_SEED:-1})
  run_start=$(date +%s)
  timeout ${RESET_SIM_RUN_SECONDS:-1800} vvp -n $out/reset_tb.vvp "${plusargs[@]}" > $out/$name.log 2>&1
  status=$?
  grep -v '\$finish called' $out/$name.log | grep -v "^VCD" | sed "s/^/$name: /"
  if [ $status -eq 124 ]; then
    echo "$name: timed out"
    verdict=FAIL
  elif [ $status -ne 0 ] || [ "$(grep -c '^RESET SIM PASS$' $out/$name.log)" != 1 ]; then
    verdict=FAIL
  fi
  echo "$name: ran in $(($(date +%s) - run_start)) s"
done

echo "RESET SIM $verdict"
[ $verdict = PASS ]
