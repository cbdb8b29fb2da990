#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/formal}
threads=2
limit=300
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL: rumur not installed (apt-get install rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "FAIL: gcc not installed"; exit 1; }

passed=0
failed=0

# BUILD AND RUN ONE VARIANT
# check MODEL NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or a message that the counterexample must carry.
check() {
    model=$1
    name=$2
    expect=$3
    shift 3

    source="$out/$name.m"
    cp "$here/$model.m" "$source"
    for setting in "$@"; do
        const=${setting%%=*}
        value=${setting#*=}
        grep -q "^  $const *: " "$source" || { echo "FAIL $name: no constant $const"; failed=$((failed + 1)); return; }
        sed -i -E "s/^(  $const +: )[^;]*;/\1$value;/" "$source"
    done

    if ! rumur --threads $threads --quiet --pack-state off "$source" --output "$out/$name.c" > "$out/$name.gen.log" 2>&1; then
        echo "FAIL $name: rumur could not generate the checker"
        failed=$((failed + 1))
        return
    fi
    if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "FAIL $name: checker did not compile"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$out/$name.log" | tail -1)

    if [ $status -eq 124 ]; then
        echo "FAIL $name: no verdict within $limit s"
        failed=$((failed + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS $name: ${states:-?} states, $seconds s"
            passed=$((passed + 1))
        else
            echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
            failed=$((failed + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
            echo "PASS $name: caught \"$expect\" after ${states:-?} states"
            passed=$((passed + 1))
        else
            echo "FAIL $name: expected \"$expect\", exit status $status"
            failed=$((failed + 1))
        fi
    fi
}

# MESSAGE MODEL
check pzu_messages messages pass
check pzu_messages messages_no_query "no install to a key with pending pages" FAULT=1
check pzu_messages messages_no_query_data "line written under another key" FAULT=1 FLAG_CHECKS=false
check pzu_messages messages_retire_waiting_request "line written under another key" FAULT=2 FLAG_CHECKS=false
check pzu_messages messages_manager_ignores_reset "line written under another key" FAULT=3 FLAG_CHECKS=false
check pzu_messages messages_manager_ignores_reset_flags "no request for a key never installed" FAULT=3
check pzu_messages messages_lost_query "liveness property" FAULT=4
check pzu_messages messages_reverse_lines "line write out of order" FAULT=5
check pzu_messages messages_first_duplicate_only "a stale line always hits" FAULT=6
check pzu_messages messages_offered_line_written "a stale line was readable" FAULT=7
check pzu_messages messages_write_survives_reset "line write with no page requested" FAULT=8
check pzu_messages messages_answer_survives_reset "retire answer not expected" FAULT=9
check pzu_messages messages_counts_survive_reset "pending counters match the table" FAULT=10

# PIPELINE MODEL
check pzu_pipeline pipeline pass
check pzu_pipeline pipeline_no_retire_bypass "retire query left idle while a page of its key was held" RETIRE_BYPASS=false
check pzu_pipeline pipeline_no_install_bypass "install to a key with a held page not flagged" INSTALL_BYPASS=false
check pzu_pipeline pipeline_copy_loads_early "copy entry valid without its key" COPY_LOADS_LATE=false
check pzu_pipeline pipeline_count_loads_early "lookup answer differs from the table at presentation" COUNT_LOADS_LATE=false
check pzu_pipeline pipeline_ready_current_count "req_ready differs from a free entry out of reset" READY_NEXT_COUNT=false
check pzu_pipeline pipeline_ready_stage1 "accepted page lost without a reset after its acceptance" READY_RESET=false
check pzu_pipeline pipeline_west_not_gated "retire query dropped or invented" WEST_LIVE_GATE=false
check pzu_pipeline pipeline_chain_not_reset "retire query dropped or invented" CHAIN_VALID_RESET=false

# Lookups play no part in these faults, so they are spaced out to keep
# the search short.
check pzu_pipeline pipeline_middle_key_from_pins "retire query key changed" MIDDLE_KEY_WEST=false LOOKUPS_BACK_TO_BACK=false
check pzu_pipeline pipeline_east_valid_held "retire query with none three cycles earlier" EAST_VALID_EVERY=false LOOKUPS_BACK_TO_BACK=false
check pzu_pipeline pipeline_copy_valid_on_accept "install flagged with no page of its key held" COPY_VALID_EVERY=false LOOKUPS_BACK_TO_BACK=false
check pzu_pipeline pipeline_query_ignores_copy_valid "retire query left busy with no page of its key held" QUERY_VALID_GATE=false LOOKUPS_BACK_TO_BACK=false

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
