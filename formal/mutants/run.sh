#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/mutant-proofs}
only=${2:-*}        # a pattern of check names, to run some of them
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

for tool in yosys sby yosys-abc z3 patch python3; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not installed"; exit 1; }
done

# DESIGN OF THE CHECKS BELOW
# use DESIGN_FILE: its file list and top
use() {
    RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1")
    RTL_TOP=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$1")
    export RTL_FILES RTL_TOP
}

passed=0
failed=0

# SUB-ASSEMBLIES
# Each holds the mutated logic, the units that absorb its effect and the reset
# stages that drive them.
drain=u_core_reset,u_drain_reset,u_drain
pending=u_core_reset,u_pending_reset,u_chain_reset,u_key_pending,u_key_chain,u_key_store_reset,u_key_store,u_page_table_reset,u_page_table
engines=u_core_reset,g_engine*,u_line_buffer_reset,u_line_buffer

# Registers behind clock gates are kept, unless a group below cuts them.
datapath=keep

# ONE CHECK
# check NAME PATCH RESET_MIN MODE OBSERVE KEEP TASK EXPECT
# PATCH is "-" for a check of the original alone.
# EXPECT is "equal" (proof passes), "differ" (a difference is found) or "reached" (cover).
check() {
    name=$1
    patch=$2
    reset_min=$3
    mode=$4
    observe=$5
    keep=$6
    task=$7
    expect=$8
    work="$out/$name"
    case "$name" in
        $only) ;;
        *) return ;;
    esac

    rm -rf "$work"
    mkdir -p "$work/gate"
    cp -rL rtl "$work/gate/"
    if [ "$patch" != - ] && ! patch -s -F 0 -d "$work/gate" -p1 < "$here/$patch" > "$work/patch.log" 2>&1; then
        echo "FAIL $name: $patch does not apply"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    if ! yosys -q -l "$work/miter.log" -p "tcl $here/miter.tcl $work/miter.il $work/gate $reset_min $mode $observe $keep $datapath" > /dev/null 2>&1; then
        echo "FAIL $name: miter not built, see $work/miter.log"
        failed=$((failed + 1))
        return
    fi
    cp "$here/miter.sby" "$work/"
    (cd "$work" && timeout 600 sby -f miter.sby $task > sby.log 2>&1)
    seconds=$(( $(date +%s) - start ))
    status=$(sed -n -E 's/.*DONE \(([A-Z]+), rc=.*/\1/p' "$work/sby.log" | tail -1)
    step=$(sed -n -E 's/.*(failed assertion|reached cover).* step ([0-9]+).*/\2/p' "$work/sby.log" | head -1)
    trace=$(ls "$work"/miter_$task/engine_0/trace*.vcd 2>/dev/null | head -1)

    # A trace made by simulation has no step in the log, so its time stamps are counted.
    if [ -z "$step" ] && [ -n "$trace" ]; then
        step=$(($(grep -c '^#' "$trace") - 1))
    fi

    case "$expect:$status" in
        equal:PASS)
            case "$observe" in
                site:*) echo "PASS $name: site agrees in every step, proved in $seconds s" ;;
                *) echo "PASS $name: outputs equal in every step, proved in $seconds s" ;;
            esac
            passed=$((passed + 1))
            ;;
        reached:PASS)
            echo "PASS $name: reached in step $step, $seconds s"
            passed=$((passed + 1))
            ;;
        differ:FAIL)
            outputs=$(python3 "$here/differs.py" "$trace" 2>/dev/null)
            if [ -n "$outputs" ] && [ "$outputs" != none ]; then
                echo "PASS $name: $outputs differs in step $step, $seconds s"
                passed=$((passed + 1))
            else
                echo "FAIL $name: no output differs in the trace after $seconds s"
                failed=$((failed + 1))
            fi
            ;;
        equal:FAIL)
            echo "FAIL $name: $(python3 "$here/differs.py" "$trace") differs in step $step, $seconds s, trace $trace"
            failed=$((failed + 1))
            ;;
        *)
            echo "FAIL $name: expected $expect, got ${status:-no verdict} after $seconds s"
            failed=$((failed + 1))
            ;;
    esac
}

use design.json

# MUTANT 7: LINE_DONE WITHOUT ITS RESET
check mutant07 mutant07.patch 8 free outputs $drain prove equal
check mutant07_cover mutant07.patch 8 free outputs $drain cover reached
check mutant07_reset2 mutant07.patch 2 free outputs $drain prove equal
check mutant07_reset1 mutant07.patch 1 free outputs $drain prove differ

# MUTANT 18: PENDING COPY WITHOUT ITS RESET
# kre_busy is not qualified by kre_valid, so the stale copy reaches the pin.
check mutant18 mutant18.patch 8 free outputs $pending prove differ
check mutant18_top mutant18.patch 8 functional kre_busy all witness differ
check mutant18_valid mutant18.patch 8 free kre_busy_seen $pending prove equal
check pending_reset_low_valid pending_reset_low.patch 8 free kre_busy_seen $pending prove differ

# MUTANTS 104, 105 AND 108: THE ENGINE FREEZE
# The numbers are those of the 256-key part's mutant check, and each patch
# mutates the one engine that it mutated. A site check proves that the mutated
# freeze equals the RTL's own in every step from reset. The check under that
# site proves that the mutant then takes the same step as the RTL from any
# state. The engines reach the pins only through the sequencer's handshake and
# the line buffer.
freeze() {
    part=$1
    first=g_engine[0].u_engine.u_freeze_sites
    second=g_engine[1].u_engine.u_freeze_sites

    check mutant104_site_$part - 8 free "site:$second.agrees_104" "$engines" prove equal
    check mutant105_site_$part - 8 free "site:$second.agrees_105" "$engines" prove equal
    check mutant108_site_$part - 8 free "site:$first.agrees_108" "$engines" prove equal
    check mutant104_$part mutant104.patch 8 free "under:$second.agrees_104" "$engines" prove equal
    check mutant105_$part mutant105.patch 8 free "under:$second.agrees_105" "$engines" prove equal
    check mutant108_$part mutant108.patch 8 free "under:$first.agrees_108" "$engines" prove equal

    # The planted fault freezes the second engine for good when its high pair
    # ends, so the high data SRAM misses a write.
    check low_wait_inverted_site_$part - 8 free "site:$second.agrees_low_inverted" "$engines" prove differ
    check low_wait_inverted_$part low_wait_inverted.patch 8 free "port:*u_data_hi.u_macro.we_in" "$engines" deep differ
    check wrong_site_$part mutant105.patch 8 free "under:$second.agrees_104" "$engines" deep differ
}

datapath=cut
use design_k256.json
freeze k256
use design.json
freeze k128

echo "mutant proofs: $passed passed, $failed failed"
[ $failed -eq 0 ]
