#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# BENCH_KEYS=256 runs the derivative from its own design description
design=${BENCH_DESIGN:-design.json}
[ "${BENCH_KEYS:-128}" = 256 ] && design=${BENCH_DESIGN:-design_k256.json}
[ -f "$design" ] || { echo "$design is missing"; exit 1; }

field() {
  python3 - "$design" "$1" <<'PYTHON'
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "files":
    print(" ".join(design["files"]))
elif sys.argv[2] == "defines":
    defines = bench.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    print(" ".join(f"-D{define}" for define in defines))
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    print("\n".join(bench["plusargs"]))
PYTHON
}

if [ -n "${BENCH_RTL:-}" ]; then
  rtl="$BENCH_RTL"
else
  rtl="rtl/sim/*.sv $(field files)"
fi
defines=$(field defines)
period=$(field period)

mapfile -t runs < <(field plusargs)
[ $# -gt 0 ] && runs=("$@")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pzu_tb -Itb $defines -Mdir "$out/obj" \
  -o pzu_tb tb/pzu_ref_pkg.sv tb/pzu_tb_pkg.sv $rtl tb/pzu_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$out/obj/pzu_tb" $run +period_ns=$period > "$out/$name.log" 2>&1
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
