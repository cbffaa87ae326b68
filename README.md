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
+1.9 ps.

The top's last whole sign-off run is on run 20 after its routed ECO
(`runs/snowbell/route-r20.rst`, flow of commit 9be8960, record 294ce45):
**SIGNOFF OPEN**, 27 checks passed, and slack, electrical and record open;
not signed off. Routing, DRC and LVS pass (the router ended with no
violation), setup passes at every corner in both modes (+5.9 ps at SS),
and the port buffers pass. Open, each under a row of `signoff/pending`:
slack (hold -1.2 ps at FF in shift mode, three scan-enable pins in
`u_egress`), electrical (slew over 320 ps on 6 pins at SS and 1 at TT and
FF, the worst on the `pclk` reset synchronizer's reset pin) and record.

Run 20 (`runs/snowbell/cts-r20.rst`) changes the link table's clock: its
256 clock gates of 8 registers each drive their registers directly (ICGx5
in SLVT) in place of the tree builder's 768 BUFx12, which had packed the
table to 0.98 of a 5 um bin and held every late router violation of runs
18 and 19; the gates' branch of the `d2` tree is padded at its heads so
that their registers come with the other `d2` registers
(`flow/common/gate_direct.tcl`). With it, the fast stage's hold cells at
the endpoints that repair leaves go to a 10 ps margin against each pin's
own setup guard, the slew repair at global routing runs at 25%, and the
top's own `scan_in` ports have port buffers. Detailed routing took 52
minutes (run 19: 4 h 04). The routed block is repaired by
threshold-voltage swaps only (`flow/common/vt_eco.tcl`, which keeps every
wire).

Run 19's whole sign-off after its routed ECO (`runs/snowbell/route-r19.rst`)
read SIGNOFF OPEN with one router violation in the link table, setup
-24.0 ps at SS, hold -12.3 ps at FF and -7.9 ps at TT on scan inputs, slew
52/18/26 pins and `scan_in[19]` without a port buffer.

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
| Top region utilization | 52% at the floorplan | 52.1% synthesized, 55.6% placed (runs 8 and 13, ce791fd); 58.4% routed with taps and SRAMs (run 20, `scripts/vt_utilization.tcl`) | top runs 8, 13 and 20 | ce791fd, 294ce45 |
| SLVT share | at most 28% | 12.7% of 30,449 cells (partition, routed) | `scripts/vt_utilization.tcl`, run 7 | 86af8da |
| Partition insertion and skew, own tree | share of 595 / 714 ps, 100 ps | core 394.1, d2 416.2, d4 423.0 ps mean; skew 46.3 ps (core); every crossing within 100 ps | `scripts/clock_report.tcl`, run 7 | 86af8da |
| Insertion at partition flops, core | at most 595 ps | partition flops 517.1 min, 554.4 mean, 581.0 max ps (met; run 19: 589.3 max); the top's own core registers 557.5 / 587.4 / 622.8 ps | flat clock report, top run 20 after the routed ECO | 294ce45 |
| Skew within each domain | at most 100 ps | core 105.7 (miss; run 19 121.4), d2 89.1, d4 25.2, pclk 5.4 ps; 244 crossing limits missed, core-to-d2 and d2-to-core, up to 137.2 ps (miss) | flat clock report, top run 20 after the routed ECO | 294ce45 |
| Partition static IR drop | 0.5% (its share of 3%) | VDD 0.35%, VSS 0.38% | carrier sign-off, run 7 | 86af8da |
| Partition DRC, LVS, routing | clean | clean (0 router violations) | carrier sign-off, run 7 | 86af8da |
| Scan shift, every chain | passes | partition passes (4 chains, 5,477 flops, carrier run 7); top passes (20 chains, 35,794 flops, longest 4,908, routed netlist after the routed ECO) | `scripts/scan_shift.sh`, carrier run 7 and top run 20 | 86af8da, 294ce45 |
| Top routing | no overflow, routed, DRC and LVS clean | 0 router violations after pass 7 (692,959 um, 52 min at 12 threads; run 19: 1 after pass 9, 4 h 04); routing, DRC and LVS pass | top run 20, whole sign-off after the routed ECO | 294ce45 |
| Top setup and hold, sign-off | 0 or better | setup -45.7 ps (SS, 323 endpoints, TNS -3.544 ns), hold -8.9 ps (FF, 3 endpoints); hold at SS and TT met (miss) | top run 19, sign-off before the routed ECO | 0c97ea2 |
| Top setup and hold, after the routed ECO | 0 or better | setup +5.9 ps (SS, met at every corner in both modes); hold -1.2 ps (FF, shift, 3 scan-enable pins), met elsewhere (miss; run 19: setup -24.0 ps, hold -12.3 ps) | top run 20, whole sign-off after `make snowbell-vt-eco` | 294ce45 |
| Top setup and hold, before detailed routing | 0 or better | setup -56.8 ps (SS, 251 endpoints), hold -10.0 ps (FF, 3 endpoints), global-route parasitics (miss) | top run 19 after both ECO stages | 811ddd3 |
| Top setup and hold, before detailed routing | 0 or better | setup -66.4 ps (SS, 120 endpoints, TNS -2.54 ns), hold -6.5 ps (FF, 7 endpoints), slew misses 35 (SS) and 8 (FF), global-route parasitics (miss) | top run 20 after both ECO stages | 9be8960 |
| Flat timing, both levels | 0 or better | setup met in both modes at SS (core +3.2, d2 +9.8 ps); hold d2 -4.2 ps at SS, d2 -12.8 ps and d4 -11.7 ps (263 ingress endpoints) at FF (miss) | `scripts/flat_timing.tcl`, top run 20 after the routed ECO | 294ce45 |
| Total static IR drop per rail | at most 3% | VDD 2.284%, VSS 1.969% (partition 0.349 / 0.377, top 1.936 / 1.592 on run 18; run 19's sign-off reads the top at 1.936 / 1.592 as well) | `scripts/ir_total.py`, top run 18 and carrier run 7 | c034122 |
| Top SLVT share | at most 28% | 17.2% of 51,802 cells (run 19: 17.0% of 53,558) | `scripts/vt_utilization.tcl`, top run 20 after the routed ECO | 294ce45 |
| Top power | no target | 88.0 mW on the workload at TT | top run 20, whole sign-off | 294ce45 |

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

Closed by top run 19's sign-off run (`runs/snowbell/route-r19.rst`), after
the probes of `runs/snowbell/probes-r19.rst`:

- the partition's Liberty views carry arcs on the pins of its divided
  clocks (923 of 949 pins against 210; commit e4b36e8), and with the new
  crossing entries the top's crossings and constrained checks pass;
- the exceptions check passes with the partition multicycles written
  `-to` their endpoint pins (0 of 21 without a path, 8,068 excepted
  endpoints); each cites its bench assertion, and the two new bench probes
  fail on a faulted copy of the RTL;
- the ingress clock's latency includes the partition's own `d4` tree, from
  `sdc/snowbell_carrier_d4.sdc`, which `make carrier-views` writes: hold
  at SS and TT passes everywhere;
- no rail short (run 18: 12), from the rails kept off the block edges;
- the sdc check, with the ingress clock's late latency at least the top's
  mean core arrival, sign-off's reference for the virtual `d4` (after the
  routed ECO);
- the clocks check passes at every corner, with `pclk`'s leaf slew at TT
  (run 18: 210 ps against 60) after its reset synchronizer was gathered
  before the tree.

Closed by top run 20's whole sign-off (`runs/snowbell/route-r20.rst`):
routing and DRC (the link table's patch, see above), setup at every
corner, the scan inputs' hold of run 19, and the top's `scan_in` port
buffers.

Open, with the figures in `signoff/pending`:

- Hold at FF in shift mode: -1.2 ps on three scan-enable pins in
  `u_egress` (`eg_data[48]`, `eg_data[42]`, `eg_count[27]`); the routed
  ECO's hold pass found no threshold-voltage swap that helps, so they need
  hold cells or margin on the `scan_en` paths at the fast stage.
- Slew over 320 ps: 6 pins at SS, 1 at TT and FF. The one at every corner
  is the reset pin of `u_regs/u_reset_pclk/stages[0]` (335.5 ps at SS),
  the `pclk` reset synchronizer that the tree stage gathers 155 um west to
  the other `pclk` registers, left on the `presetn` net without a buffer;
  the others are a `u_egress` gate (328.9 ps) and four crossbar pins.
- Flat timing and the flat clock report on run 20 after the routed ECO:
  setup met in both modes at SS (run 19: -28.5 ps); hold -4.2 ps at SS
  (d2, carrier 2's line outputs into the crossbar) and, at FF, -12.8 ps
  (d2, `scan_in[17]` into `u_alloc/shared_held[27]`) and -11.7 ps on 263
  ingress endpoints (d4, `in*_data` into the partitions' `main_beat`
  registers; run 19: +6.0 ps), which sign-off, reading the partitions
  through their Liberty views, does not fail; core skew 105.7 ps against
  100 (run 19: 121.4) and 244 crossing limits missed, up to 137.2 ps.
  Core insertion at the partition flops meets 595 ps (581.0 ps at the
  latest).
- Partition hold at FF passes by 1.9 ps alone (carrier run 7), whose
  routed ECO round stood at 534 router violations after a DRT-1231 retry
  and was dropped. The flat run's worst `core` hold at FF is +2.2 ps and
  its `d2` hold -12.6 ps (12 endpoints), both levels together and not yet
  split by level.
- The top synthesizes to 2.7 times its 15,000-cell estimate, because the
  write FIFOs, the link table, the descriptor slots and the per-bearer state
  are flip-flops. The outline was sized from the real count.
- The provisional abstract that the top uses before the partition has views
  (`flow/snowbell/provisional_abstract.tcl`) places its pins elsewhere than
  the partition's pin placer and counts its budgets from the partition's
  clock pin, without the partition's tree, so a top built on it is not the
  real top; run 16 therefore waited for the partition's views
  (`runs/snowbell/route-r16.rst`).

## Limits of the block

The merge reach is 32 COUNTs per bearer and 16 KB of buffer, about 2 to 4 us
of skew between the legs of a split bearer at full rate. A leg that runs
further ahead is resolved by t-Reordering, and its late PDUs are discarded
and counted.

A bearer of small PDUs can also park without any skew, when it runs 32
COUNTs ahead of an egress busy with other bearers' long PDUs. Its carrier
then stalls for a while and nothing is lost (review finding A2). The bound is
in doc/plan.rst (Limits of the block), and `+test=small_behind_busy`, the last
phase of `+test=review`, checks it.

## Tools

The sign-off tool is the installed command `signoff`, configured in
`signoff/`. Only its SIGNOFF PASS signs the design off. The flow needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` needs
the Debian package rumur.

## Use

    .ci/run                 # CI: installs what it needs, then runs `make test` (see the closing lines of this section for the last run)
    make test               # lock, design, bench and coverage at both levels, mutants, four-state run, carrier to global placement, early sign-off, floorplan check
    make model              # the Murphi models (outside CI)
    make carrier-final      # the partition to its final database and GDS, with fast-corner ECO rounds after global routing and on the routed block
    make carrier-views      # its hand-off views in build/carrier/views
    make snowbell-final     # the top to its final database and GDS: both ECO stages at global routing, then the routed ECO by threshold-voltage swaps
    make snowbell-vt-eco    # that routed ECO again on the top's final database (flow/common/vt_eco.tcl)
    make -k signoff         # both levels from a clean checkout, sign-off at both, then the own checks (hours)

Results go to `build/`, which starts empty. `make carrier-do-STAGE` and
`make snowbell-do-STAGE` run one ORFS stage again without the stages before
it. CI (`.ci/run`) last passed on acfab51 from a fresh clone, bare
environment and empty HOME; later commits change docs, run records and
`signoff/pending` only.
`make signoff` has not yet run end to end: its parts
were run by hand (runs/snowbell/route-r18.rst and route-r19.rst name each
command).
