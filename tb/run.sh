#!/bin/sh
# usage: tb/run.sh [test ...]  (LFF_RTL=DIR builds against another copy of the design, LFF_BUILD=DIR builds elsewhere,
# LFF_NO_BUILD=1 reuses the last build)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="${LFF_BUILD:-$root/build/tb}"
rtl="${LFF_RTL:-$root/rtl}"
jobs="${LFF_JOBS:-4}"
mkdir -p "$build"

# the runs are the ones sign-off makes: the design's bench, then the runs of the same bench that the sign-off
# configuration adds (sign-off takes at most twelve runs into the design's own bench)
tests=$(python3 - "$root/design.json" "$root/signoff/lff_top.toml" <<'PY'
import json, sys, tomllib
runs = list(json.load(open(sys.argv[1]))["bench"]["plusargs"])
with open(sys.argv[2], "rb") as handle:
    for bench in tomllib.load(handle).get("extra_bench", []):
        if bench["top"] == "lff_tb":
            runs += bench["plusargs"]
print("\n".join(runs))
PY
)

# behavioural views of the two kit cells the design instantiates
cat > "$build/kit_cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                input logic CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= !D;
endmodule
EOF

# package first, then the rest of the design
{
  echo "$rtl/lff_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = lff_pkg.sv ] || echo "$file"
  done
  echo "$root/tb/lff_tb_pkg.sv"
  echo "$root/model/fakeregfile_64x64.sv"
  echo "$root/model/lff_model.sv"
  echo "$root/tb/lff_tb.sv"
  echo "$build/kit_cells.sv"
} > "$build/files.f"

start=$(date +%s)
[ -n "${LFF_NO_BUILD:-}" ] || verilator --binary --timing -j "$jobs" --top-module lff_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" -o lff_tb -f "$build/files.f" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "testbench build failed"
  exit 1
}
echo "build: $(( $(date +%s) - start )) s"

if [ "$#" -gt 0 ]; then
  selected=""
  for name in "$@"; do
    selected="$selected
$(echo "$tests" | grep -e "+test=$name\( \|\$\)" || true)"
  done
  tests="$selected"
fi

echo "$tests" | while read -r args; do
  [ -n "$args" ] || continue
  log="$build/$(echo "$args" | tr -d '+' | tr ' =' ',_').log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  if "$build/obj/lff_tb" $args +period_ns=1.111 > "$log" 2>&1; then status=0; else status=$?; fi
  seconds=$(awk -v a="$begin" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
  grep '^FIGURE' "$log" || true
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    grep -m 10 -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log" || tail -n 10 "$log"
    printf '%-28s FAIL  %6.2f s  (%s)\n' "$args" "$seconds" "$log"
    exit 1
  fi
  printf '%-28s PASS  %6.2f s\n' "$args" "$seconds"
done
