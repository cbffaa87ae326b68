#!/bin/bash
# Scan shift simulation of a level's stitched netlist (Icarus, four-state)
# Usage, from the project's root:
#   scripts/scan_shift.sh carrier [NETLIST CHAINS]
#   scripts/scan_shift.sh snowbell [NETLIST CHAINS [PARTITION_NETLIST PARTITION_CHAINS]]
# Files left out are taken from the level's final results. SCAN_SHIFT_WORK
# moves the work folder from build/scan_shift/LEVEL.
set -euo pipefail
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "scan_shift: $*" >&2
  echo "scan_shift: FAIL" >&2
  exit 1
}

# Inputs by level
level=${1:-}
carrier_results=build/carrier/results/asap7/carrier/base
case $level in
  carrier)
    netlist=${2:-$carrier_results/6_final.v}
    chains=${3:-$carrier_results/scan_chains.txt}
    partition=()
    ;;
  snowbell)
    snowbell_results=build/snowbell/results/asap7/snowbell/base
    netlist=${2:-$snowbell_results/6_final.v}
    chains=${3:-$snowbell_results/scan_chains.txt}
    partition=("${4:-build/carrier/views/carrier.v}" "${5:-build/carrier/views/scan_chains.txt}")
    ;;
  *)
    sed -n '3,5s/^# //p' "$0" >&2
    exit 2
    ;;
esac
for file in "$netlist" "$chains" "${partition[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
work=${SCAN_SHIFT_WORK:-build/scan_shift/$level}
mkdir -p "$work"
start=$SECONDS

# Bench includes, the models that Liberty lacks, and the checks of the inputs
tclsh scripts/scan_shift_level.tcl "$work" "sim/fakeram_256x64.v sim/fakeregfile_128x64.v" \
  "$netlist" "$chains" "${partition[@]}" || fail "no bench for $netlist"

# Cell models from the kit's typical Liberty files
# Yosys reads the functions in place and keeps the cells that the netlists
# use. ABC then rewrites each cell in simple gates, which Icarus runs more
# than twice as fast as the sums of products that Liberty gives.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in RVT LVT SLVT SRAM; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    files=("$liberty"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*)
    [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || fail "expected one $family $vt TT Liberty file in $liberty"
    echo "read_liberty -ignore_miss_func ${files[0]}"
  done
done > "$work/cells.ys"
cat >> "$work/cells.ys" <<END
select -set used $(tr '\n' ' ' < "$work/cells_used.txt")
delete @used %n
proc
opt -full
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean -purge
write_verilog -noattr $work/cells_liberty.v
END
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null || fail "yosys could not write the cell models (see $work/cells.log)"
missing=$(grep -o '^module [A-Za-z0-9_]*' "$work/cells_liberty.v" | cut -d' ' -f2 | sort | comm -13 - <(sort "$work/cells_used.txt"))
[ -z "$missing" ] || fail "no simulation model for" $missing

iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  tb/scan_shift_tb.v "$netlist" "${partition[@]:0:1}" \
  "$work/cells_liberty.v" "$work/scan_shift_cells.v" \
  sim/fakeram_256x64.v sim/fakeregfile_128x64.v > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "the bench did not compile (see $work/compile.log)"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
echo "scan_shift: $((SECONDS - start)) s in all"

# The run passes only on the bench's own verdict line
if grep -q "SCAN SHIFT FAIL" "$work/run.log" || ! grep -q "^SCAN SHIFT PASS" "$work/run.log"; then
  fail "$level netlist $netlist"
fi
echo "scan_shift: PASS"
