#!/bin/bash
# Scan shift simulation

set -euo pipefail

build=${BUILD:-build}
broken=""
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --break) broken=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "usage: scripts/scan_shift.sh [--break CHAIN] [--seed N]" >&2; exit 2 ;;
    esac
done
work=$build/scan_shift${broken:+_broken$broken}
chains=$build/reports/scan_chains.txt
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
start=$SECONDS

# Write the stitched netlist, from the final database once it exists
final=${FINAL_ODB:-$build/final.odb}
database=$build/7_scan.odb
if [ -f "$final" ]; then
    database=$final
fi
echo "scan_shift: writing the netlist of $database"
IN=$database OUT=$work/netlist.v CHAINS=$chains BROKEN=$broken \
    openroad -exit -no_init -threads 1 -log "$work/netlist.log" scripts/scan_shift.tcl > /dev/null \
    || { tail -5 "$work/netlist.log"; exit 1; }
grep "^scan_shift:" "$work/netlist.log" || true

# Take the chain lengths from the chain report
grep -E "^chain [0-9]+:" "$chains" \
    | sed -E 's/^chain ([0-9]+):.*, ([0-9]+) flip-flops$/length[\1] = \2;/' > "$work/scan_lengths.vh"
if [ "$(grep -c '^length\[[0-7]\] = [0-9]*;$' "$work/scan_lengths.vh")" -ne 8 ]; then
    echo "scan_shift: no eight chain lengths in $chains" >&2
    exit 1
fi

# Give the kit's flip-flops and latches a clock-to-output delay of 0.1 ns.
# Their models have none, so in Icarus a flip-flop behind more clock gates
# or tree buffers than its neighbour can take the neighbour's new bit.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
if [ "$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_q_delay.v")" -lt 20 ]; then
    echo "scan_shift: the kit's flip-flop models no longer match the delay edit" >&2
    exit 1
fi

# Build with the kit's cell and SRAM models
echo "scan_shift: compiling with Icarus"
sram=$kit/sg13g2_sram/verilog
iverilog -g2005 -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
    scripts/scan_shift_tb.v "$work/netlist.v" \
    "$work/sg13g2_stdcell_q_delay.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log"; exit 1; }
echo "scan_shift: $(grep -c "sorry: ifnone" "$work/compile.log") conditional specify paths ignored"
grep -v "sorry: ifnone" "$work/compile.log" || true

# Shift and check every chain
echo "scan_shift: simulating"
vvp -n "$work/scan_shift.vvp" "+seed=$seed" | tee "$work/simulation.log"
echo "scan_shift: $((SECONDS - start)) s in all"
grep -qE "^scan_shift: 8 passed, 0 failed$" "$work/simulation.log"
