#!/bin/bash
# Matched filter unit test at PMF_COUNT 3, 4 and 5

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mf
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Pass --bad-peak to add 1 to the expected peak, which must make every size fail
plusargs=""
if [ "${1:-}" = "--bad-peak" ]; then
    plusargs="+peak_offset=1"
fi

cd "$root" || exit 1
mkdir -p "$build"
rm -f "$build"/run_*.log

# Generate the samples and expected results
echo "mf: running the reference model"
if ! python3 model/make_vectors.py --scenarios tests/cases/mf_scenario.txt --out "$build" --samples --same-code; then
    echo "mf: FAIL, reference model"
    exit 1
fi

# Check that every module instantiated by the top level exists
for module in $(sed -n 's/^    \([a-z_]*\) \(#(\|u_\).*/\1/p' rtl/tcr_top.v | sort -u); do
    if [ ! -f "rtl/$module.v" ]; then
        echo "mf: FAIL, rtl/$module.v missing"
        exit 1
    fi
done

status=0
summary=""
for count in 3 4 5; do
    # Build one size
    echo "mf: building PMF_COUNT $count"
    objects=$build/obj_pmf$count
    if ! verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL -DPMF_COUNT=$count \
            --top-module mf_tb -Mdir "$objects" -o mf_tb \
            tests/mf/mf_tb.v rtl/*.v \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build_pmf$count.log" 2>&1; then
        tail -20 "$build/build_pmf$count.log"
        rm -f "$objects/mf_tb"
        echo "mf: FAIL, PMF_COUNT $count does not build"
        status=1
        summary="$summary\n  PMF_COUNT $count: FAIL (build)"
        continue
    fi

    # Run it
    echo "mf: running PMF_COUNT $count"
    log=$build/run_pmf$count.log
    timeout 600 "$objects/mf_tb" +dir="$build" +scenario=mf_same_code $plusargs 2>&1 | tee "$log"
    cycles=$(sed -n 's/^MF: SEARCH_CYCLES //p' "$log")
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "MF PASS" ]; then
        summary="$summary\n  PMF_COUNT $count: PASS, SEARCH_CYCLES ${cycles:-not read}"
    else
        status=1
        summary="$summary\n  PMF_COUNT $count: FAIL, SEARCH_CYCLES ${cycles:-not read}"
    fi
done

# Reject block 0 at level shift 7 so that block 1 is searched at the updated shift of 5
echo "mf: running the level step at PMF_COUNT 4"
log=$build/run_level_step.log
if [ -x "$build/obj_pmf4/mf_tb" ]; then
    timeout 600 "$build/obj_pmf4/mf_tb" +dir="$build" +scenario=mf_level_step +threshold=4000 $plusargs 2>&1 | tee "$log"
fi
if [ -f "$log" ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "MF PASS" ] && grep -q '^MF: block 1 measured' "$log"; then
    summary="$summary\n  level step, PMF_COUNT 4: PASS, block 1"
else
    status=1
    summary="$summary\n  level step, PMF_COUNT 4: FAIL"
fi

echo -e "mf: results$summary"
if [ $status -eq 0 ]; then
    echo "mf: PASS"
else
    echo "mf: FAIL"
fi
exit $status
