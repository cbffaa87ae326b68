#!/bin/bash
# Four-state (Icarus) run of snowbell: no control output may be unknown after reset.
# Run from the project's root. The kit's cell models are read without their
# specify blocks, which Icarus cannot parse, and each delayed_X net that the
# timing checks drove is tied to X; the edited copies stay in build/.
set -euo pipefail

work=build/tb/fourstate
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work

for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  awk '
    /^[ \t]*specify/ { skip = 1 }
    skip { if ($0 ~ /endspecify/) skip = 0; next }
    { print }
    /^[ \t]*wire delayed_/ {
      line = $0
      gsub(/wire|;|[ \t]/, "", line)
      count = split(line, names, ",")
      for (i = 1; i <= count; i++) {
        pin = names[i]
        sub(/^delayed_/, "", pin)
        print "\tassign " names[i] " = " pin ";"
      }
    }' $cells/$file > $work/$file
done

iverilog -g2012 -o $work/snowbell_fourstate.vvp -s snowbell_fourstate \
  tb/fourstate_tb.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v rtl/*.v \
  $work/asap7sc7p5t_SEQ_RVT_TT_220101.v $work/asap7sc7p5t_INVBUF_RVT_TT_201020.v

vvp -n $work/snowbell_fourstate.vvp | tee $work/run.log

# The run passes only on its own verdict line
if ! grep -qx "FOURSTATE PASS" $work/run.log || grep -q "FOURSTATE FAIL" $work/run.log; then
  echo "fourstate: FAIL" >&2
  exit 1
fi
echo "fourstate: PASS"
