#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
models=$(cd "$here/.." && pwd)
root=$(cd "$models/../.." && pwd)
work=${ECP5_SIM_BUILD:-$root/build/ecp5_sim}
mkdir -p "$work"

failures=0

for tool in iverilog vvp verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

# run NAME TOP EXPECT RUNTIME_ARGS FILES...  (EXPECT is pass or fail)
run() {
    local name=$1 top=$2 expect=$3 plusargs=$4
    shift 4
    local log=$work/$name.log
    local result=fail

    if [[ $name == *.icarus* ]]; then
        iverilog -g2012 -o "$work/$name.vvp" "$@" > "$log" 2>&1 \
            && timeout 300 vvp -n "$work/$name.vvp" $plusargs >> "$log" 2>&1 \
            && grep -q "PASS$" "$log" && result=pass
    else
        rm -rf "$work/$name.obj"
        timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
                -Mdir "$work/$name.obj" -o sim "$@" > "$log" 2>&1 \
            && timeout 300 "$work/$name.obj/sim" $plusargs >> "$log" 2>&1 \
            && grep -q "PASS$" "$log" && result=pass
    fi

    if [[ $result == "$expect" ]]; then
        echo "ok   $name ($result as expected)"
    else
        echo "FAIL $name: $result, expected $expect (log $log)"
        failures=$((failures + 1))
    fi
}

gearing=("$models/EHXPLLL.sv" "$models/ECLKSYNCB.sv" "$models/CLKDIVF.sv" "$models/ODDRX2F.sv" "$models/IDDRX2F.sv" "$models/DELAYF.sv")

# TESTBENCHES
for simulator in icarus verilator; do
    run "ehxplll.$simulator" tb_ehxplll pass "" \
        "$models/EHXPLLL.sv" "$here/edge_monitor.sv" "$here/tb_ehxplll.sv"
    run "pll_range.$simulator" tb_pll_range pass "+verilator+error+limit+100" \
        "$models/EHXPLLL.sv" "$here/tb_pll_range.sv"
    run "gearing.$simulator" tb_gearing pass "" "${gearing[@]}" "$here/tb_gearing.sv"
    run "delay.$simulator" tb_delay pass "" "$models/DELAYF.sv" "$models/DELAYG.sv" "$here/tb_delay.sv"
    run "dcca.$simulator" tb_dcca pass "" "$models/DCCA.sv" "$here/tb_dcca.sv"
    run "ddr_x1.$simulator" tb_ddr_x1 pass "" "$models/ODDRX1F.sv" "$models/IDDRX1F.sv" "$here/tb_ddr_x1.sv"
done

for simulator in icarus verilator; do
    if ! grep -q "out of range, no lock" "$work/pll_range.$simulator.log"; then
        echo "FAIL pll_range.$simulator: no range error reported"
        failures=$((failures + 1))
    fi
done

# MUTATED MODELS
# mutate NAME FILE SED_EXPRESSION: copy FILE with one change, which must differ from the original
mutate() {
    local name=$1 file=$2 expression=$3
    mkdir -p "$work/mutants/$name"
    sed "$expression" "$models/$file" > "$work/mutants/$name/$file"
    if cmp -s "$models/$file" "$work/mutants/$name/$file"; then
        echo "FAIL mutant $name does not change $file"
        failures=$((failures + 1))
    fi
    echo "$work/mutants/$name/$file"
}

swapped=$(mutate bit_order IDDRX2F.sv 's/Q0 <= history\[4\]/Q0 <= history[1]/; s/Q3 <= history\[1\]/Q3 <= history[4]/')
run "mutant_bit_order.icarus" tb_gearing fail "" "$models/EHXPLLL.sv" "$models/ECLKSYNCB.sv" "$models/CLKDIVF.sv" \
    "$models/ODDRX2F.sv" "$swapped" "$models/DELAYF.sv" "$here/tb_gearing.sv"

late_loss=$(mutate late_loss EHXPLLL.sv 's/> 1.5 \* input_period/> 15.0 * input_period/')
run "mutant_late_loss.icarus" tb_ehxplll fail "" "$late_loss" "$here/edge_monitor.sv" "$here/tb_ehxplll.sv"

direction=$(mutate direction DELAYF.sv 's/else if (!DIRECTION \&\& tap < LAST_TAP)/else if (DIRECTION \&\& tap < LAST_TAP)/')
run "mutant_direction.icarus" tb_delay fail "" "$direction" "$models/DELAYG.sv" "$here/tb_delay.sv"

late_d1=$(mutate late_d1 ODDRX1F.sv 's/Q <= d1_held;/Q <= D1;/')
run "mutant_late_d1.icarus" tb_ddr_x1 fail "" "$late_d1" "$models/IDDRX1F.sv" "$here/tb_ddr_x1.sv"

open_latch=$(mutate open_latch DCCA.sv 's/if (!CLKI)/if (CLKI || !CLKI)/')
run "mutant_open_latch.icarus" tb_dcca fail "" "$open_latch" "$here/tb_dcca.sv"

if ((failures)); then
    echo "ECP5 MODELS FAIL ($failures)"
    exit 1
fi
echo "ECP5 MODELS PASS"
