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
`fakeregfile_128x64` for the reorder window, and the shared logic. The
outline is 596.16 x 99.36 um, fixed at RTL freeze (commit 93c5c1d,
`LOGICAL_CHANNELS` = 18), with partitions of 69.12 x 90.72 um.

![Routed top, run 25 (run 24's placement and routing): the four partitions (grey), the SRAMs (blue), the pin channels (beige) and the top's cells (green)](runs/snowbell/route-r24.png)

## Status

The design is **not signed off**, although both levels read **SIGNOFF
PASS**: carrier run 11 (RTL of d6f3575) and top run 25 (run 24's placed
and routed block, flow of a9e3d27, with the routed Vt ECO of 0f05000, on
carrier run 11's views). One target of the specification stays open, the
skew per crossing, which the project's own flat clock report measures, and
the two levels were built one at a time rather than by one `make signoff`
from a clean checkout. Each row below names its run and commit.

- The partition, carrier run 11, reads **SIGNOFF PASS** with 27 checks;
  its rows of `runs/signoff.csv` were written from it
  (`runs/carrier/route-r11.rst`).
- The top, run 25, reads **SIGNOFF PASS** with 29 checks
  (`runs/snowbell/route-r25.rst`), and its rows of `runs/signoff.csv`
  were written from it. Hold at FF is met with +2.1 ps, setup at SS with
  +6.5 ps; routing, DRC, LVS, the port windows, IR and the rest pass.
- Own checks on run 25: scan shift, SLVT, utilization and IR pass; flat
  timing is met in both modes at SS and FF; the flat clock report meets
  the core insertion at the partition flops (580.2 ps), the core skew
  (82.2 ps) and the `d2` skew (91.9 ps), and misses 213 core/`d2`
  crossing groups (up to 127.6 ps). The partition's own clock report
  misses 7 crossing limits by up to 2.9 ps.
- Release 1.0 (bfc169a) and its reference run, `make -k -j2 signoff` from
  a clean checkout, are recorded in `runs/release-1.0.rst`: carrier run 9
  SIGNOFF PASS, top run 22 SIGNOFF FAIL (hold at FF -3.5 ps on 19
  endpoints, port windows).
- Carrier run 11 and top run 25 were built with the Makefile's commands
  one level at a time, not by one `make signoff`. Top run 25 took run
  24's routed database through the flow's finish step and
  `make snowbell-vt-eco`; the routed hold and slew stages were not run,
  since the Vt ECO left them nothing to do (see the record). Run 24's
  stages up to routing ran at a9e3d27. Since bbd411f the global-route
  stage's leftover hold cells also go on scan inputs, so a rebuild from
  this commit differs from run 24 there.

The open item has a row in `signoff/pending` with its figure and cause.

## Targets and results

Timing is at SS with 5% derates unless another corner is named. "Bench" is
`signoff run signoff/snowbell.toml --only design,bench`, "sign-off" a whole
`signoff run`, "flat" `scripts/flat_timing.tcl` on both levels' sign-off
netlists and SPEF.

| Target (specification) | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress stall beats, workload | 0 | 0 | bench `+test=workload`, top run 25's sign-off | d6f3575 |
| Lowest accepted ingress rate | at least 15.7 Gb/s | 15.729 Gb/s | bench `+test=workload`, top run 25's sign-off | d6f3575 |
| CE latency, uncontended | at most 18 core cycles | 10 | bench `+test=ce_latency`, top run 25's sign-off | d6f3575 |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | sign-off of carrier run 11 and top run 25 | d6f3575 |
| Mutants, top's draw | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | top run 25's sign-off | d6f3575 |
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | 100%, and 100% in control | carrier run 11's sign-off | d6f3575 |
| Partition cells | about 23,000 | 22,759 logic cells, 25,015 in all | carrier run 11, sign-off's figure | d6f3575 |
| Top cells | about 15,000 | 40,959 logic cells, 45,096 in all (miss: flip-flop storage, see Limits) | top run 25, sign-off's figure | 0f05000 |
| Partition setup and hold | 0 or better | setup +15.4 ps; hold +5.1 ps FF, +16.4 TT, +32.8 SS | carrier run 11, sign-off | d6f3575 |
| Top setup and hold, sign-off | 0 or better | setup +6.5 ps at SS; hold +2.1 ps FF, +13.0 TT, +29.4 SS, in func and shift | top run 25, sign-off | 0f05000 |
| Slew, capacitance | Liberty's limits | pass at every corner at both levels | carrier run 11, top run 25, sign-off | 0f05000 |
| Flat timing, both levels | 0 or better | setup and hold met in both modes at SS and FF; hold at FF core +1.6 ps, `d2` +5.2, `d4` +11.5 | flat, top run 25 and carrier run 11 | 0f05000 |
| Insertion at partition flops | core 595 ps, `d2` and `d4` 714 ps | core 580.2 ps at the latest, `d2` 610.6, `d4` 613.1 | flat, top run 25 and carrier run 11 | 0f05000 |
| Skew within each domain and per crossing | at most 100 ps | core 82.2 ps, `d2` 91.9, `d4` 41.5; 213 crossing groups over 100 ps at SS, up to 127.6 ps (miss); the partition alone misses 7 crossing limits by up to 2.9 ps | flat, top run 25 and carrier run 11; `scripts/clock_report.tcl`, carrier run 11 | 0f05000 |
| SLVT share | at most 28% | 14.1% of 32,119 cells (partition), 15.1% of 57,626 (top) | `scripts/vt_utilization.tcl`, carrier run 11 and top run 25 | 0f05000 |
| Utilization at the floorplan | partitions 58%, top region 52% | 58.1% and 52.1% synthesized; 76.5% and 60.6% routed | carrier run 7, top run 8; carrier run 11, top run 25 | ce791fd, 0f05000 |
| Static IR drop per rail | at most 3% | VDD 2.279%, VSS 1.945% (partition 0.343 / 0.353, top 1.935 / 1.592) | `scripts/ir_total.py`, carrier run 11 and top run 25 | 0f05000 |
| Scan shift, every chain | passes | passes at both levels | `scripts/scan_shift.sh`, carrier run 11 and top run 25 | 0f05000 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass, at both levels | carrier run 11, top run 25, sign-off | 0f05000 |
| Power | no target | 88.5 mW on the workload at TT (partition 6.2 mW alone) | top run 25, sign-off | 0f05000 |

## Closed and open

Closed: the specification and review table, the Murphi models, the RTL at
freeze and its repairs (the one-octet eLCID decode, with eLCID 254 skipped
by four bytes, and the APB side's wait for a valid copy of the core
reset), the self-checking bench with its reference model (review finding
A2 included as a case, and a case for every fixed-size one-octet eLCID),
coverage, the four-state run, constraints by mode with a written reason
for every exception, both levels through sign-off with their views and
record rows (carrier run 11, top run 25), flat timing of both levels,
`make handoff` (views and crossing skew report, `doc/integration.rst`;
last run on top run 25 and carrier run 11), and the project's own checks,
each seen to fail on a bad input.

Open, with its row in `signoff/pending`:

- clock skew per crossing: 213 core/`d2` crossing groups over 100 ps
  (up to 127.6 ps), most of them from the top's two reset synchronizers'
  last stages, and 7 crossing limits of the partition alone by up to
  2.9 ps, after the attempts listed in `runs/snowbell/closure-skew.rst`.

Also open, with no row: one `make signoff` from a clean checkout at the
current commit, and the top's cell count, 2.7 times the estimate.

Scripts outside the build and CI: `make snowbell-skew-eco`
(`flow/snowbell/skew_eco.tcl` with `flow/snowbell/crossing_trim.tcl`) and
`flow/snowbell/skew_estimate.tcl`, the fourth skew attempt, which no run
of `make signoff` calls. They were run at eb01170 on top run 20's routed
database (`runs/snowbell/closure-skew.rst`), and not on later runs.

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

The top synthesizes to 2.7 times its 15,000-cell estimate, because the write
FIFOs, the link table, the descriptor slots and the per-bearer state are
flip-flops. The outline was sized from the real count.

## Tools

The sign-off tool is the installed command `signoff`, configured in
`signoff/`. Only its SIGNOFF PASS signs the design off. The flow needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog. `make model` needs
the Debian package rumur.

## Build

    .ci/run                 # CI: installs what it needs, then runs `make test`
    make test               # lock, design, bench and coverage at both levels, mutants, four-state run, carrier to global placement, early sign-off, floorplan check
    make model              # the Murphi models (outside CI)
    make carrier-final      # the partition to its final database and GDS, with the routed ECO by threshold-voltage swaps
    make carrier-views      # its hand-off views in build/carrier/views
    make snowbell-final     # the top to its final database and GDS: ECO stages at global routing, the routed ECO by swaps, the routed hold stage, then the routed slew ECO
    make -k -j2 signoff     # both levels from a clean checkout, sign-off at both, then the own checks (hours)
    make handoff            # the hand-off views from the final databases into build/handoff

Results go to `build/`, which starts empty. `make carrier-do-STAGE` and
`make snowbell-do-STAGE` run one ORFS stage again without the stages before
it. CI (`.ci/run`) passed on 16c7454 from a fresh clone, bare environment
and empty HOME; the commits after it change run records and documents
only. The run records are in `runs/`.
