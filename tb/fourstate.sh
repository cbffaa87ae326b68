#!/bin/bash
# Four-state (Icarus) run of snowbell: no control output may be unknown after reset.
# Run from the project's root. The kit's cell models are read without their
# specify blocks, which Icarus cannot parse; the stripped copies stay in build/.
set -euo pipefail

work=build/tb/fourstate
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work

for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  sed '/^\s*specify/,/^\s*endspecify/d' $cells/$file > $work/$file
done

iverilog -g2012 -o $work/snowbell_fourstate.vvp -s snowbell_fourstate \
  tb/fourstate_tb.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v rtl/*.v \
  $work/asap7sc7p5t_SEQ_RVT_TT_220101.v $work/asap7sc7p5t_INVBUF_RVT_TT_201020.v

vvp -n $work/snowbell_fourstate.vvp | tee $work/run.log

# The run passes only when its last line says so
if [ "$(tail -n 1 $work/run.log)" != "FOURSTATE PASS" ]; then
  echo "fourstate: FAIL" >&2
  exit 1
fi
