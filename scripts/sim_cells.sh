#!/usr/bin/env bash
# usage: scripts/sim_cells.sh OUT.v
set -euo pipefail

out=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
libraries="$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for file in $libraries $kit/fakeram_256x128.v; do
  [[ -f $file ]] || { echo "FAIL missing cell model $file"; exit 1; }
done

mkdir -p "$(dirname "$out")"
temporary=$(mktemp "$out.XXXXXX")

# the kit models are RVT only, so every flavour is renamed from them, and
# they move to 1 ps units
{
  echo '`ifndef SIM_CLOCK_TO_Q'
  echo '`define SIM_CLOCK_TO_Q 1'
  echo '`endif'
  for flavour in R L SL; do
    for file in $libraries; do
      # flops and latches get 1 ps to their output, so that a data path
      # launched on a zero-delay clock tree cannot race the tree's later leaves
      sed -E \
        -e 's#`timescale 1ns/10ps#`timescale 1ps/1ps#' \
        -e "s/_ASAP7_75t_R([^A-Za-z0-9_])/_ASAP7_75t_${flavour}\1/g" \
        -e 's/^([[:space:]]*)buf \((QN?), /\1buf #(`SIM_CLOCK_TO_Q) (\2, /' \
        "$file"
    done
  done
  # icarus takes an edge on a module path only with a data source
  echo '`timescale 1ps/1ps'
  sed -e 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$kit/fakeram_256x128.v"
} > "$temporary"

chmod 644 "$temporary"
mv "$temporary" "$out"
