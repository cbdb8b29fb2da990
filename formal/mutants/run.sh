#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/mutant-proofs}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

for tool in yosys sby yosys-abc z3 patch python3; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not installed"; exit 1; }
done

RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

passed=0
failed=0

# SUB-ASSEMBLIES
# Each holds the mutated logic, the units that absorb its effect and the reset
# stages that drive them.
drain=u_core_reset,u_drain_reset,u_drain
pending=u_core_reset,u_pending_reset,u_chain_reset,u_key_pending,u_key_chain,u_key_store_reset,u_key_store,u_page_table_reset,u_page_table

# ONE CHECK
# check NAME PATCH RESET_MIN MODE OBSERVE KEEP TASK EXPECT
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

    rm -rf "$work"
    mkdir -p "$work/gate"
    cp -rL rtl "$work/gate/"
    if ! patch -s -F 0 -d "$work/gate" -p1 < "$here/$patch" > "$work/patch.log" 2>&1; then
        echo "FAIL $name: $patch does not apply"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    if ! yosys -q -l "$work/miter.log" -p "tcl $here/miter.tcl $work/miter.il $work/gate $reset_min $mode $observe $keep" > /dev/null 2>&1; then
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

    case "$expect:$status" in
        equal:PASS)
            echo "PASS $name: outputs equal in every step, proved in $seconds s"
            passed=$((passed + 1))
            ;;
        reached:PASS)
            echo "PASS $name: reached in step $step, $seconds s"
            passed=$((passed + 1))
            ;;
        differ:FAIL)
            echo "PASS $name: $(python3 "$here/differs.py" "$trace") differs in step $step, $seconds s"
            passed=$((passed + 1))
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

echo "mutant proofs: $passed passed, $failed failed"
[ $failed -eq 0 ]
