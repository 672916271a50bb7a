#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${1:-build/one_collector}
mkdir -p "$folder"

# CLOCK GATE MODEL
# The kit's cell model is a sequential UDP, which Verilator does not take.
cat > "$folder/icg_model.v" <<'EOF'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# BUILD
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DRF_COLLECTORS=1 --x-initial unique --x-assign unique \
    --Mdir "$folder/obj" --top-module poyang_rf_tb -o bench -j 4 -Itb \
    $rtl sim/fakeram7_64x256.v "$folder/icg_model.v" tb/poyang_rf_tb.sv > "$folder/build.log" 2>&1 || {
    grep -m 20 "%Error" "$folder/build.log"
    echo "ONE_COLLECTOR FAIL: the bench did not build"
    exit 1
}

# RUNS
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$folder/run.$name.log"
    # shellcheck disable=SC2086
    "$folder/obj/bench" $plusargs +collectors=1 +period_ns="$period" > "$log" 2>&1 || true
    if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" || ! grep -q "^BENCH PASS" "$log"; then
        echo "fail $name: $(grep -m 1 "ERROR\|BENCH FAIL\|%Error" "$log" || tail -1 "$log")"
        failed=$((failed + 1))
    else
        echo "pass $name"
    fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"; echo "+test=workload +loop=8")

if [ "$failed" -ne 0 ]; then
    echo "ONE_COLLECTOR FAIL: $failed runs failed"
    exit 1
fi
echo "ONE_COLLECTOR PASS"
