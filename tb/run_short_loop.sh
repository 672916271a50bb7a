#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/short_loop}
mkdir -p "$folder"

# CLOCK GATE MODEL
# The kit's cell model is a sequential UDP, which Verilator does not take.
cat > "$folder/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# BUILD
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$folder/obj" --top-module poyang_rf_tb -o bench -j 4 -Itb \
    $rtl sim/fakeram7_64x256.v "$folder/icg_model.v" tb/poyang_rf_tb.sv > "$folder/build.log" 2>&1 || {
    grep -m 20 "%Error" "$folder/build.log"
    echo "SHORT_LOOP FAIL: the bench did not build"
    exit 1
}

# RUN
# The sustained workload with the loop of 8 instructions and two collectors.
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
log="$folder/run.log"
"$folder/obj/bench" +test=workload +loop=8 +period_ns="$period" > "$log" 2>&1 || true
grep "^workload:\|^FIGURE" "$log" || true
if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    grep -m 4 "ERROR" "$log" || tail -1 "$log"
    echo "SHORT_LOOP FAIL"
    exit 1
fi
echo "SHORT_LOOP PASS"
