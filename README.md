# Snowbell-MAC

Snowbell-MAC is the downlink MAC demultiplexer and split-bearer merge of a 5G
modem, in ASAP7 at 983.04 MHz. It takes decoded transport blocks from the
LDPC decoders of four carriers, splits them into MAC subPDUs, extracts the
MAC control elements, strips the RLC header and reads the PDCP sequence
number. Complete PDCP PDUs are written into a shared 16 KB line buffer and
released in COUNT order per bearer to the PDCP cipher engine, so the two legs
of a split bearer are merged in the middle of the block.

The block has two levels: `carrier`, a hardened partition placed four times
(`u_carrier0` to `u_carrier3`), and the top `snowbell`, which holds the
partitions, four payload banks of two `fakeram_256x64` each, four
`fakeregfile_128x64` for the reorder window, and the shared logic.

![Routed carrier partition (run 7)](runs/carrier/route-r7.png)

The design is **not signed off**. The RTL is frozen (commit 93c5c1d) with
`LOGICAL_CHANNELS` = 18, and the outline is fixed at 596.16 x 99.36 um
(59,234.5 um2), with partitions of 69.12 x 90.72 um and a top region of
294.68 um (doc/plan.rst, RTL freeze). Carrier 0 has since moved 4.32 um in
from the west edge to make room for its tie cells; the die is unchanged.

The partition has been taken to GDS and its hand-off views, and `signoff
run` has run whole on it after each run. Carrier run 7 built it again from
the checkout with the committed flow (`make carrier-final`, commit 86af8da)
and reads SIGNOFF PASS for the partition (`runs/carrier/route-r7.rst`); its
routed ECO round did not route clean and was dropped, so hold at FF is
+1.9 ps. The top has been placed, given its clock tree and globally
routed with no overflow on the frozen outline, but it has not yet been
routed in detail, so it has no routed database, GDS or sign-off run. Run 16
(`runs/snowbell/route-r16.rst`) stood at 654 router violations after eight
passes, nearly all in one patch where the allocator's link table was packed
against the south edge. Run 18 (`runs/snowbell/grt-r18.rst`, commit 3fb0e0a)
spreads it (placement density 0.55 in place of 0.62), takes the tree
builder's spacing rule off clock nets shorter than 10 um, and orders the
scan chains along the clock tree: global routing converged with no
overflow, the tree stage took 851 hold buffers against 3,198 and the
fast-corner stage's first round 1,221 against 7,225. Setup after the repair
at global routing is -19.3 ps at SS, at the link table's clock-gate
enables. A detailed-routing trial on run 18's database before the
fast-corner stage stood at 28,545 violations after its first pass, in
19 min at 12 threads, and 3,988 after its third (27 min), where run 16
took 43 min for 33,879 and stood at 7,203 after its third; run 18's
fast-corner stage and that trial were stopped when the session had to land.

## Targets and results

Each figure names its run; the records are in `runs/`. "Bench" is
`signoff run signoff/snowbell.toml --only design,bench`, "sign-off" a whole
`signoff run signoff/carrier.toml`. Timing is at SS with 5% derates unless
another corner is named.

| Target (specification) | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress stall beats, workload | 0 | 0 | bench `+test=workload` | 865910c |
| Lowest accepted ingress rate | at least 15.7 Gb/s | 15.729 Gb/s | bench `+test=workload` | 865910c |
| CE latency, uncontended | at most 18 core cycles | 10 | bench `+test=ce_latency` | 865910c |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | `--only coverage` | 254752a |
| Mutants, top's draw | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | `--only mutants` | 865910c |
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (27 of 30 with the top-level bench alone) | carrier sign-off, runs 5 and 6 | def73e8 |
| Partition cells (`LOGICAL_CHANNELS` = 18) | about 23,000 | 22,729 logic cells, 24,983 in all | carrier run 4 synthesis | 7627689 |
| Top cells | about 15,000 | 40,971 logic cells, 45,094 in all (miss) | top run 8 synthesis | 7627689 |
| Partition setup, routed | 0 or better | +50.9 ps (SS, func) | carrier sign-off, run 7 | 86af8da |
| Partition hold, routed | 0 or better | +1.9 ps FF, +15.0 ps TT, +31.7 ps SS | carrier sign-off, run 7 | 86af8da |
| Partition slew | Liberty's limits | met at every corner | carrier sign-off, run 7 | 86af8da |
| Partition utilization | 58% at the floorplan | 58.1% synthesized, 74.3% routed | carrier run 7 | 86af8da |
| Top region utilization | 52% at the floorplan | 52.1% synthesized, 55.6% placed | top runs 8 and 13 | ce791fd |
| SLVT share | at most 28% | 12.7% of 30,449 cells (partition, routed) | `scripts/vt_utilization.tcl`, run 7 | 86af8da |
| Partition insertion and skew, own tree | share of 595 / 714 ps, 100 ps | core 394.1, d2 416.2, d4 423.0 ps mean; skew 46.3 ps (core); every crossing within 100 ps | `scripts/clock_report.tcl`, run 7 | 86af8da |
| Insertion at partition flops, core | at most 595 ps | about 592 ps, estimate from both levels (not measured: the flat clock report needs the routed top) | top run 16 and carrier run 7 | 3e44599 |
| Partition static IR drop | 0.5% (its share of 3%) | VDD 0.35%, VSS 0.38% | carrier sign-off, run 7 | 86af8da |
| Partition DRC, LVS, routing | clean | clean (0 router violations) | carrier sign-off, run 7 | 86af8da |
| Scan shift, every chain | passes | partition passes (4 chains, 5,477 flops) | `scripts/scan_shift.sh carrier`, run 7 | 86af8da |
| Top routing | no overflow, routed | no overflow at global routing (run 18, 29 extra iterations, 855,270 um); detailed routing not ended: run 16 stood at 654 violations after pass 8, a trial on run 18 before its fast-corner stage at 28,545 after pass 1 and 3,988 after pass 3, stopped (miss) | top runs 16 and 18 | 3fb0e0a |
| Flat timing, total IR per rail | closed, 3% | not run | | |

## Closed and open

Closed: the specification and its review table, the Murphi models, the RTL
at freeze, the self-checking bench with its reference model, coverage in CI,
the four-state run, constraints by mode, the partition through GDS and its
views (LEF, GDS, netlist, SPEF, Liberty at slow, fast and typical, each
written in a session with one corner), and the project's own checks:
`scripts/scan_shift.sh`, `scripts/clock_report.tcl`,
`scripts/flat_timing.tcl` with `scripts/flat_clock_report.tcl`,
`scripts/vt_utilization.tcl` and `scripts/ir_total.py`, each seen to fail on
a bad input.

Closed since carrier run 4: the partition's hold at every corner, through
the fast-corner ECO stage `flow/common/fast_eco.tcl` (run 5, FF +0.6 ps),
its mutation draw (30 of 30 with `tb/carrier_tb.sv`), and its slew at the
fast corner, through a routed ECO round that splits the slow net and keeps
5 ps of hold margin (run 6, FF +2.7 ps).

Open, with the figures in `signoff/pending`:

- Partition hold at FF passes by 1.9 ps (carrier run 7), within the 4 to
  6 ps by which flat timing can read a partition's hold worse than the
  partition alone; the flat run has not been made. The routed ECO round
  that leaves 5 ps stood at 534 router violations in run 7 after a
  DRT-1231 retry and was dropped.
- `core` insertion at the partition flops is estimated at about 592 ps
  against 595 ps (trunk about 198 ps in top run 16, partition tree 394.1 ps
  in carrier run 7 against the plan's 220 ps); the flat clock report that
  would measure it needs the routed top.
- The top has not been routed in detail. Runs 10 to 14 found and fixed the
  tie nets of carrier 0, the APB buffers in the channels and the root
  padding; run 15's router left 44,334 violations after a first pass, mostly
  on M2 to M4 (`runs/snowbell/route-r15.rst`); run 16, with M2 to M4 cut at
  global routing and delay cells for the fast corner's hold, came down to
  654 after eight passes, 1,040 of the 1,048 after pass 6 in the
  allocator's link table at the south edge (`runs/snowbell/route-r16.rst`).
  Run 18 spreads the table (density 0.55: its bins' mean 0.55 to 0.50, peak
  0.76 to 0.68) and frees its 256 gated nets of the double-spacing rule;
  global routing converges (`runs/snowbell/grt-r18.rst`). Its detailed
  routing, GDS and sign-off run are still to come: the fast-corner stage
  had not ended at landing, and a router trial on the database before that
  stage was stopped after three passes (3,988 violations).
- Run 18's setup after the repair at global routing is -19.3 ps at SS
  (92 endpoints, total -552.6 ps), all at the enable pins of the link
  table's clock gates, from the allocator's write-address decode; run 16
  met it by 0.145 ps on the denser placement. Whether extraction after
  detailed routing closes it is not known yet.
- Run 18's fast-corner stage read hold at FF at -60.0 ps after its first
  round on global-route parasitics (-50.9 ps before it on placement
  parasitics), with 2,039 endpoints at first; the worst before the round
  were scan-enable pins of `u_egress` flops on `d2` and write-data pins of
  the regfiles. Its later rounds had not ended at landing.
- The scan chains are now ordered along the clock tree
  (`flow/common/scan_tree_order.tcl`, `SCAN_ORDER_BY_TREE = depth`), which
  costs scan wire (22.9 to 58.9 mm in run 18); trial 17's ordered chains
  passed the shift simulation, run 18's have not been simulated yet.
- The top: detailed routing, GDS, its sign-off run, the flat timing run,
  the total IR drop and the top's scan shift have not run. The partition's
  Liberty view from `write_timing_model` has no arcs on pins whose registers
  sit on `d2` or `d4`, so the top's own sign-off will time those pins only
  through the flat run.
- The top synthesizes to 2.7 times its 15,000-cell estimate, because the
  write FIFOs, the link table, the descriptor slots and the per-bearer state
  are flip-flops. The outline was sized from the real count.
- The provisional abstract that the top uses before the partition has views
  (`flow/snowbell/provisional_abstract.tcl`) places its pins elsewhere than
  the partition's pin placer and counts its budgets from the partition's
  clock pin, without the partition's tree, so a top built on it is not the
  real top; run 16 therefore waited for the partition's views
  (`runs/snowbell/route-r16.rst`).
- Review finding A2 (a bearer of small PDUs 32 COUNTs ahead of a busy egress
  parks and stops its carrier) is open.

## Limits of the block

The merge reach is 32 COUNTs per bearer and 16 KB of buffer, about 2 to 4 us
of skew between the legs of a split bearer at full rate. A leg that runs
further ahead is resolved by t-Reordering, and its late PDUs are discarded
and counted.

## Tools

The sign-off tool is the installed command `signoff`, configured in
`signoff/`. Only its SIGNOFF PASS signs the design off. The flow needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` needs
the Debian package rumur.

## Use

    .ci/run                 # CI: installs what it needs, then runs `make test` (about 5 min on 3fb0e0a, fresh clone, bare environment, niced beside the top's 8-thread fast-corner stage)
    make test               # lock, design, bench and coverage at both levels, mutants, four-state run, carrier to global placement, early sign-off, floorplan check
    make model              # the Murphi models (outside CI)
    make carrier-final      # the partition to its final database and GDS, with fast-corner ECO rounds after global routing and on the routed block
    make carrier-views      # its hand-off views in build/carrier/views
    make snowbell-final     # the top to its final database and GDS, likewise
    make -k signoff         # both levels from a clean checkout, sign-off at both, then the own checks (hours)

Results go to `build/`, which starts empty. `make carrier-do-STAGE` and
`make snowbell-do-STAGE` run one ORFS stage again without the stages before
it. `make signoff` has not yet run end to end: this session ran its parts by
hand.
