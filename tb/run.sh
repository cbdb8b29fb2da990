#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

if [ -n "${BENCH_RTL:-}" ]; then
  rtl="$BENCH_RTL"
else
  rtl="rtl/sim/*.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi

runs=("+test=workload" "+test=keys" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=chain"
      "+test=core_reset" "+test=axi_reset" "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11" "+test=regs"
      "+test=counters +verilator+error+limit+10" "+test=reset_access"
      "+test=page_end")
[ $# -gt 0 ] && runs=("$@")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pzu_tb -Itb -Mdir "$out/obj" \
  -o pzu_tb tb/pzu_ref_pkg.sv tb/pzu_tb_pkg.sv $rtl tb/pzu_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$out/obj/pzu_tb" $run +period_ns=0.888889 > "$out/$name.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$out/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$out/$name.log"; then result=pass; else result=FAIL; status=1; fi
  printf "%-60s %s %6.2f s\n" "$name" "$result" "$seconds"
  grep "^FIGURE" "$out/$name.log"
done
printf "total %.2f s\n" "$total"
exit $status
