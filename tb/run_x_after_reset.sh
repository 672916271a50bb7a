#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/x_after_reset}
rtl_folder=${2:-rtl}
mkdir -p "$folder"

# The clock gate model comes from the kit at run time.
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
    echo "X_AFTER_RESET FAIL: missing kit cell model $cells"
    exit 1
fi

rtl=$(python3 -c "import json; print(' '.join('$rtl_folder/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$folder/x_after_reset.vvp" -s x_after_reset_tb -l "$cells" \
    tb/x_after_reset_tb.v sim/fakeram7_64x256.v $rtl 2>&1 | grep -v "sorry: ifnone" || true
if [ ! -f "$folder/x_after_reset.vvp" ]; then
    echo "X_AFTER_RESET FAIL: the simulation did not build"
    exit 1
fi
vvp -n "$folder/x_after_reset.vvp" | tee "$folder/x_after_reset.log"
grep -q "^X_AFTER_RESET PASS" "$folder/x_after_reset.log"
