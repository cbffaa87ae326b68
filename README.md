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

![Routed top, run 20: the four partitions (grey), the SRAMs (blue), the pin channels (beige) and the top's cells (green)](runs/snowbell/route-r20.png)

## Status

The design is **not signed off**, and release 1.0 has not been made.

- The partition reads **SIGNOFF PASS** with 28 checks (carrier run 8,
  commit 0498b1c, `runs/carrier/route-r8.rst`).
- The top's best routed database is run 20 (`runs/snowbell/route-r20.rst`)
  after its routed slew ECO (`runs/snowbell/route-r20-slew.rst`, commit
  6e6bb0d). It reads **SIGNOFF OPEN** with 29 checks passed: slack, slew,
  routing, DRC, LVS, IR and the rest pass, and only the reference record
  is open.
- The project's own checks miss clock skew (core 106.2 ps, 246 crossing
  limits up to 137.4 ps) and flat hold across the partition boundary
  (down to -11.6 ps at FF). Scan shift, SLVT and utilization and IR pass.
- Top run 21 (`runs/snowbell/route-r21.rst`) carried the fixes for run 20's
  misses and was worse: its `d2` tree came out late. The causes and what
  changed for the next run are in `runs/snowbell/closure-hold.rst`,
  `closure-slew.rst` and `closure-skew.rst`.
- Release 1.0 is commit bfc169a (CI passed on it). Its reference run,
  `make -k -j2 signoff` from a clean checkout, rebuilt the partition as
  carrier run 9, which reads **SIGNOFF PASS** with 27 checks
  (`runs/release-1.0.rst`); the top's part of that run (top run 22) is
  recorded there once its sign-off has ended. `runs/signoff.csv` has no
  reference row for the top yet.

Each open item has a row in `signoff/pending` with its figure and cause.

## Targets and results

Timing is at SS with 5% derates unless another corner is named. "Bench" is
`signoff run signoff/snowbell.toml --only design,bench`, "sign-off" a whole
`signoff run`, "flat" `scripts/flat_timing.tcl` on both levels' sign-off
netlists and SPEF.

| Target (specification) | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress stall beats, workload | 0 | 0 | bench `+test=workload` | 865910c |
| Lowest accepted ingress rate | at least 15.7 Gb/s | 15.729 Gb/s | bench `+test=workload` | 865910c |
| CE latency, uncontended | at most 18 core cycles | 10 | bench `+test=ce_latency` | 865910c |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | `--only coverage` | eafe1e3 |
| Mutants, top's draw | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | `--only mutants` | eafe1e3 |
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | passes (carrier sign-off) | carrier run 8 | 0498b1c |
| Partition cells | about 23,000 | 22,729 logic cells, 24,983 in all | carrier synthesis | 7627689 |
| Top cells | about 15,000 | 40,955 logic cells, 45,078 in all (miss: flip-flop storage, see Limits) | top synthesis of run 20, sign-off's figure | 552bff3 |
| Partition setup and hold | 0 or better | setup +50.9 ps; hold +5.0 ps FF, +15.0 TT, +31.7 SS | carrier run 8, sign-off | 0498b1c |
| Top setup and hold, sign-off | 0 or better | passes at SS, TT and FF in both modes (setup +7.1 ps at SS, hold +0.9 ps at FF) | top run 20 with the routed slew ECO | 6e6bb0d |
| Slew, capacitance | Liberty's limits | pass at every corner at both levels (top run 20 before the ECO: 6 pins over at SS) | carrier run 8; top run 20 with the routed slew ECO | 0498b1c, 6e6bb0d |
| Flat timing, both levels | 0 or better | setup met in both modes; hold -7.1 ps SS, -3.8 ps (`d2`) and -11.6 ps (`d4`, 263 ingress endpoints) at FF (miss) | flat, top run 20 with the slew ECO and carrier run 8 | 6e6bb0d |
| Insertion at partition flops | core 595 ps, `d2` and `d4` 714 ps | core 581.6, `d2` 594.0 ps at the latest, `d4` within 714 | flat, top run 20 with the slew ECO | 6e6bb0d |
| Skew within each domain and per crossing | at most 100 ps | core 106.2, `d2` 89.9 ps; 246 crossing limits missed at SS, up to 137.4 ps (miss); every limit met at FF | flat, top run 20 with the slew ECO; `make handoff` | 6e6bb0d |
| SLVT share | at most 28% | 12.6% of 30,449 cells (partition), 17.2% of 51,911 (top) | `scripts/vt_utilization.tcl`, carrier run 8, top run 20 with the slew ECO | 0498b1c, 6e6bb0d |
| Utilization at the floorplan | partitions 58%, top region 52% | 58.1% and 52.1% synthesized; 74.3% and 58.4% routed | carrier run 7, top runs 8 and 20 | ce791fd, 294ce45 |
| Static IR drop per rail | at most 3% | VDD 2.284%, VSS 1.969% (partition 0.349 / 0.377, top 1.935 / 1.591) | `scripts/ir_total.py`, carrier run 8, top run 20 with the slew ECO | 6e6bb0d |
| Scan shift, every chain | passes | partition 4 chains, top 20 chains with 35,794 flops, longest 4,908 | `scripts/scan_shift.sh`, top run 20 with the slew ECO and carrier run 8 | 6e6bb0d |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass at both levels | carrier run 8, top run 20 with the slew ECO | 0498b1c, 6e6bb0d |
| Power | no target | 88.0 mW on the workload at TT | top run 20 with the slew ECO, sign-off | 6e6bb0d |

## Closed and open

Closed: the specification and review table, the Murphi models, the RTL at
freeze, the self-checking bench with its reference model (review finding A2
included as a case), coverage, the four-state run, constraints by mode with
a written reason for every exception, the partition through sign-off and its
views, the top through routing, DRC, LVS, IR and timing at every corner,
`make handoff` (views and crossing skew report, `doc/integration.rst`), and
the project's own checks, each seen to fail on a bad input.

Closed this round: top slack at every corner (the `pclk` hold exception
now reaches `d2`) and top slew (the routed slew ECO).

Open, each with its row in `signoff/pending`:

- clock skew within `core` and on the core-to-`d2` crossings, after three
  attempts (`runs/snowbell/closure-skew.rst`);
- flat hold across the partition boundary, which the top's flow now repairs
  with the measured gap as margin (doc/plan.rst, Hold across the boundary);
- the reference rows of `runs/signoff.csv`, the clean `make signoff`, and
  release 1.0;
- the top's cell count, 2.7 times the estimate.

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
    make snowbell-final     # the top to its final database and GDS: ECO stages at global routing, the routed ECO by swaps, then the routed slew ECO
    make -k -j2 signoff     # both levels from a clean checkout, sign-off at both, then the own checks (hours)
    make handoff            # the hand-off views from the final databases into build/handoff

Results go to `build/`, which starts empty. `make carrier-do-STAGE` and
`make snowbell-do-STAGE` run one ORFS stage again without the stages before
it. CI (`.ci/run`) passed on 2873f73 from a fresh clone, bare environment and
empty HOME; the commits after it add run records only. The run records are in `runs/`.
