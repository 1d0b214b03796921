#!/bin/sh
# Mode-switch simulation on the netlist

set -e

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

# Take the grade's clk_hr period and constraint variables from its sign-off
# configuration. clk_hr is the faster input at every grade, so the pulse
# limit is 45% of its period, rounded to the picosecond.
CONFIG=${CONFIG:-signoff/tcr.toml}
GRADE_VARS=$(python3 flow/grade.py "$CONFIG" hr) || { echo "mode switch: no grade in $CONFIG"; exit 1; }
HR_PERIOD_NS=$(echo "$GRADE_VARS" | tr ' ' '\n' | sed -n 's/^CLK_HR_PERIOD=//p')
[ -n "$HR_PERIOD_NS" ] || { echo "mode switch: $CONFIG gives no CLK_HR_PERIOD"; exit 1; }
GRADE=$(awk -v period="$HR_PERIOD_NS" 'BEGIN { printf "%.0f", 1000.0 / period }')
MIN_PULSE_NS=${MIN_PULSE_NS:-$(awk -v period="$HR_PERIOD_NS" 'BEGIN { printf "%.3f", 0.45 * period }')}
echo "mode switch $GRADE: $CONFIG, clk_hr period $HR_PERIOD_NS ns, pulse limit $MIN_PULSE_NS ns"

OUT=${OUT:-build/checks/mode_switch_$GRADE}
FINAL_ODB=${FINAL_ODB:-build/final.odb}
SYNTH=${SYNTH:-build/1_synth.v}
SEED=${SEED:-1}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"

# Pick the design: a database given by ODB or a netlist given by NETLIST,
# else the final database when it exists, else the synthesized netlist.
# A database runs at the slow and the fast corner, a netlist once with
# unit delays.
if [ -z "${ODB:-}" ] && [ -z "${NETLIST:-}" ]; then
    if [ -f "$FINAL_ODB" ]; then
        ODB=$FINAL_ODB
    else
        NETLIST=$SYNTH
    fi
fi
if [ -n "${ODB:-}" ]; then
    NETLIST=
    CORNERS="slow fast"
else
    CORNERS=unit
fi
for file in ${ODB:-} ${NETLIST:-}; do
    [ -f "$file" ] || { echo "mode switch $GRADE: $file is missing"; exit 1; }
done

SRAM_MODELS="$SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Run one corner in a folder of its own. The body is a subshell with
# errexit of its own, so that a failing corner ends only itself.
run_corner() (
    set -e
    corner=$1
    dir=$OUT/$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ "$corner" = unit ]; then
        echo "mode switch $GRADE $corner: $NETLIST with unit delays"
    else
        echo "mode switch $GRADE $corner: netlist of $ODB with SDF delays at the $corner corner"
    fi

    # Reuse the slow corner's extraction at the fast corner
    spef=${SPEF:-}
    if [ -z "$spef" ] && [ "$corner" = fast ] && [ -f "$OUT/slow/tcr_top.spef" ]; then
        spef=$OUT/slow/tcr_top.spef
    fi

    # Pick the Liberty corner and the delay of each SDF triple. Each corner
    # takes its own extreme, the late delays at slow and the early ones at
    # fast. A netlist with unit delays needs the Liberty only to link.
    case $corner in
        slow)
            liberty=slow
            defines="-DSDF -Tmax"
            ;;
        fast)
            liberty=fast
            defines="-DSDF -Tmin"
            ;;
        *)
            liberty=slow
            defines=-DFUNCTIONAL
            ;;
    esac

    # Query the probes, and write the netlist and SDF of a database
    echo "mode switch $GRADE $corner: query the netlist"
    env $GRADE_VARS CORNER=$liberty ODB=${ODB:-} NETLIST=$NETLIST OUT=$dir SPEF=$spef FLOW_THREADS=4 \
        openroad -exit -no_init -threads 4 scripts/mode_switch.tcl > "$dir/query.log" 2>&1 \
        || { tail -5 "$dir/query.log"; echo "mode switch $GRADE $corner: the query failed"; exit 1; }
    grep "^mode switch:" "$dir/query.log" | sed "s/^mode switch:/mode switch $GRADE $corner:/"

    # Make the names plain for Icarus. With an SDF, the SRAMs use their
    # timed model, which takes the read access time from the SDF. The
    # functional model changes its read data on the clock edge itself,
    # which would race the read register behind a clock tree.
    if [ "$corner" = unit ]; then
        python3 scripts/mode_switch.py "$NETLIST" "$dir/netlist_plain.v" "$dir/probes.txt" "$dir/probes.vh"
    else
        python3 scripts/mode_switch.py "$dir/netlist.v" "$dir/netlist_plain.v" \
            "$dir/probes.txt" "$dir/probes.vh" "$dir/tcr_top.sdf" "$dir/annotate.vh"
    fi

    # Copy the cell models for Icarus, which cannot parse an ifnone
    # condition on an edge-sensitive path. Without an SDF, every
    # combinational arc gets 50 ps and every flip-flop or latch output
    # 500 ps, more than the spread of an unbuffered clock tree, so that no
    # capture races its launch.
    echo "mode switch $GRADE $corner: prepare the cell models"
    if [ "$corner" = unit ]; then
        sed -e '/^[[:space:]]*ifnone[[:space:]]*$/{N;d}' \
            -e '/=> *(Q/s/= *(0\.0, *0\.0)/= (0.5,0.5)/' \
            -e 's/= *(0\.0, *0\.0)/= (0.05,0.05)/' \
            "$CELLS/sg13g2_stdcell.v" > "$dir/sg13g2_cells.v"
    else
        sed '/^[[:space:]]*ifnone[[:space:]]*$/{N;d}' "$CELLS/sg13g2_stdcell.v" > "$dir/sg13g2_cells.v"
    fi

    echo "mode switch $GRADE $corner: compile"
    iverilog -g2005 -gspecify $defines -DHR_PERIOD_NS="$HR_PERIOD_NS" -I "$dir" -o "$dir/tb_mode_switch.vvp" \
        tests/mode_switch/tb_mode_switch.v "$dir/netlist_plain.v" \
        "$CELLS/sg13g2_udp.v" "$dir/sg13g2_cells.v" $SRAM_MODELS 2>&1 \
        | grep -v "Timing checks are not supported" || true
    [ -f "$dir/tb_mode_switch.vvp" ] || { echo "mode switch $GRADE $corner: the compile failed"; exit 1; }

    # Keep Icarus's note on every SRAM read path out of the progress, since
    # it repeats through the run. The log keeps it.
    echo "mode switch $GRADE $corner: run, seed $SEED"
    timeout 3600 vvp -n "$dir/tb_mode_switch.vvp" +seed="$SEED" +min_pulse="$MIN_PULSE_NS" 2>&1 \
        | tee "$dir/tb_mode_switch.log" \
        | grep --line-buffered -v -e "^sorry: multi-bit module path" -e "^     : using the LSB delay" || true

    # Refuse a run in which part of the SDF was not applied
    if grep -q "^SDF ERROR\|Unable to match\|Unable to find" "$dir/tb_mode_switch.log"; then
        echo "mode switch $GRADE $corner: the SDF was not applied in full"
        exit 1
    fi
    grep -q "^PASS tb_mode_switch" "$dir/tb_mode_switch.log"
)

# Run every corner, even after one has failed
set +e
failed=
rm -f "$OUT/summary.txt"
for corner in $CORNERS; do
    start=$(date +%s)
    run_corner "$corner"
    status=$?
    echo "mode switch $GRADE $corner: finished after $(($(date +%s) - start)) s"
    if [ $status -eq 0 ]; then
        verdict=PASS
    else
        verdict=FAIL
        failed="$failed $corner"
    fi
    figures=$(sed -n 's/^summary: //p' "$OUT/$corner/tb_mode_switch.log" 2>/dev/null)
    echo "mode switch $GRADE $corner: ${figures:-no figures, the run did not reach its end}, $verdict" >> "$OUT/summary.txt"
done

# Print one line for each corner and the verdict
echo "mode switch $GRADE: clk_hr $HR_PERIOD_NS ns, limits $MIN_PULSE_NS ns for a pulse, 4 cycles of each clock for a switch, 15 new cycles from a stopped clock"
cat "$OUT/summary.txt"
if [ -n "$failed" ]; then
    echo "mode switch $GRADE: FAIL at$failed"
    exit 1
fi
echo "mode switch $GRADE: PASS at $CORNERS"
