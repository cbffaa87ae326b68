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

![Routed top, run 22 (release 1.0 reference run): the four partitions (grey), the SRAMs (blue), the pin channels (beige) and the top's cells (green)](runs/snowbell/route-r22.png)

## Status

The design is **not signed off**. Release 1.0 is commit bfc169a (CI
passed on it); its reference run, `make -k -j2 signoff` from a clean
checkout, is recorded in `runs/release-1.0.rst`.

- The partition, rebuilt in that run as carrier run 9, reads
  **SIGNOFF PASS** with 27 checks (lock N/A there, since the checkout had
  no lock beside it).
- The top, rebuilt as top run 22, reads **SIGNOFF FAIL** with 26 checks
  passed: hold at FF misses by 3.5 ps on 19 crossbar endpoints (func; 21
  in shift), and two port-budget windows of the ingress ports miss by
  15.1 ps (`sdc`). Routing, DRC, LVS, IR, electrical, setup at every
  corner and the rest pass. The routed slew ECO's patch did not converge
  (DRT-1231 twice, then 2,836 violations for six passes) and was stopped;
  the database before it was signed off.
- The port windows have a fix in `sdc/snowbell_ingress_clock.sdc` (the
  early `d4` latency is at most the mean core arrival): on run 22,
  `--only sdc,slack` reads `sdc` 23 of 23 passed and the same two hold
  rows as before (commit 2d0e451, `runs/release-1.0.rst`).
- Own checks on run 22: scan shift, SLVT and utilization and IR pass;
  flat setup is met in both modes; flat hold misses at FF (`d2` -3.5 ps,
  the same endpoints; `d4` -9.8 ps on two `scan_in` paths); clock skew
  misses (core 116.1, `d2` 125.8 ps) and the core insertion at the
  partition flops reaches 612.5 ps against 595.
- The best top before it is run 20 after its routed slew ECO (commit
  6e6bb0d, flow of that commit), **SIGNOFF OPEN** with only the reference
  record open (`runs/snowbell/route-r20-slew.rst`).
- `make handoff` on the release run's databases wrote 38 files and checked
  34 views; its crossing report reads 295 crossings missed at SS and none
  at FF (`runs/release-1.0.rst`).
- `runs/signoff.csv` has no reference row for the top, since no clean
  run of the top has passed.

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
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | passes (carrier sign-off) | carrier run 9 (release run) | bfc169a |
| Partition cells | about 23,000 | 22,729 logic cells, 24,983 in all | carrier synthesis | 7627689 |
| Top cells | about 15,000 | 40,955 logic cells, 45,078 in all (miss: flip-flop storage, see Limits) | top synthesis of run 20, sign-off's figure | 552bff3 |
| Partition setup and hold | 0 or better | setup +34.6 ps; hold +5.6 ps FF, +16.1 TT, +30.0 SS | carrier run 9 (release run), sign-off | bfc169a |
| Top setup and hold, sign-off | 0 or better | setup +11.0 ps at SS; hold -3.5 ps at FF on 19 endpoints in func, 21 in shift (miss), +14.5 TT, +26.7 SS; run 20 with its slew ECO passed (+7.1 setup, +0.9 hold at FF) | top run 22 (release run); run 20 | bfc169a; 6e6bb0d |
| Slew, capacitance | Liberty's limits | pass at every corner at both levels | carrier run 9, top run 22 (release run) | bfc169a |
| Flat timing, both levels | 0 or better | setup met in both modes; hold met at SS; at FF `d2` -3.5 ps (19 endpoints, as sign-off) and `d4` -9.8 ps (2 `scan_in` paths into carrier 3) (miss) | flat, top run 22 and carrier run 9 (release run) | bfc169a |
| Insertion at partition flops | core 595 ps, `d2` and `d4` 714 ps | core 612.5 ps at the latest (miss), `d2` 626.4, `d4` 624.6 | flat, top run 22 (release run) | bfc169a |
| Skew within each domain and per crossing | at most 100 ps | core 116.1, `d2` 125.8 ps; 299 limits missed at SS in all (miss); run 20 with its slew ECO: core 106.2, 246 crossings up to 137.4 ps | flat, top run 22 (release run); run 20 | bfc169a; 6e6bb0d |
| SLVT share | at most 28% | 12.4% of 31,252 cells (partition), 17.2% of 53,083 (top) | `scripts/vt_utilization.tcl`, carrier run 9 and top run 22 (release run) | bfc169a |
| Utilization at the floorplan | partitions 58%, top region 52% | 58.1% and 52.1% synthesized; 74.3% and 58.4% routed | carrier run 7, top runs 8 and 20 | ce791fd, 294ce45 |
| Static IR drop per rail | at most 3% | VDD 2.201%, VSS 1.896% (partition 0.265 / 0.304, top 1.936 / 1.591) | `scripts/ir_total.py`, carrier run 9 and top run 22 (release run) | bfc169a |
| Scan shift, every chain | passes | passes at both levels | `scripts/scan_shift.sh`, carrier run 9 and top run 22 (release run) | bfc169a |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass at both levels | carrier run 9, top run 22 (release run) | bfc169a |
| Power | no target | 88.3 mW on the workload at TT (partition 6.1 mW alone) | top run 22 (release run), sign-off | bfc169a |

## Closed and open

Closed: the specification and review table, the Murphi models, the RTL at
freeze, the self-checking bench with its reference model (review finding A2
included as a case), coverage, the four-state run, constraints by mode with
a written reason for every exception, the partition through sign-off and its
views, the top through routing, DRC, LVS, IR and timing at every corner,
`make handoff` (views and crossing skew report, `doc/integration.rst`), and
the project's own checks, each seen to fail on a bad input.

Closed this round: `make signoff` from a clean checkout at one commit
(release 1.0, bfc169a), which rebuilt both levels to GDS; the partition
signs off from it. Flat hold across the partition boundary at the ingress
(run 20: -11.6 ps on 263 endpoints) is met in that run, apart from two
`scan_in` paths.

Open, each with its row in `signoff/pending`:

- top hold at FF, -3.5 ps on 19 crossbar endpoints behind the entry clock
  gates (run 22);
- clock skew within `core` and `d2`, on the crossings, and the core
  insertion at the partition flops, after four attempts
  (`runs/snowbell/closure-skew.rst`; run 22 made it worse than run 20);
- flat hold at FF (the same crossbar endpoints, and two `scan_in` paths);
- the reference rows of `runs/signoff.csv`, which wait for a clean run of
  the top that passes;
- the top's cell count, 2.7 times the estimate.

The routed slew ECO's patch on run 22 did not route (DRT-1231 at crossbar
pins next to moved tie cells), and the reference run's make stopped there;
the rest of its steps were run one at a time with the Makefile's commands
(`runs/release-1.0.rst`).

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
it. CI (`.ci/run`) passed on bfc169a (release 1.0) and f421d01 from a fresh
clone, bare environment and empty HOME; the commits after f421d01 add run
records, the pending rows and the ingress latency fix in `sdc/`; CI passed
again on 2d0e451, which holds that fix. The run records are in `runs/`.
