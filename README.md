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

![Routed top, run 24: the four partitions (grey), the SRAMs (blue), the pin channels (beige) and the top's cells (green)](runs/snowbell/route-r24.png)

## Status

The design is **not signed off**. The figures below come from carrier
run 11 (RTL of d6f3575) and top run 24 (flow of a9e3d27, on carrier run
11's views), each row naming its run and commit.

- The partition, carrier run 11, reads **SIGNOFF PASS** with 27 checks;
  its rows of `runs/signoff.csv` were written from it
  (`runs/carrier/route-r11.rst`).
- The top, run 24, reads **SIGNOFF FAIL** with 27 checks passed
  (`runs/snowbell/route-r24.rst`). Hold at FF misses by 3.5 ps on 7
  endpoints in both modes (one scan input and six crossbar entry
  registers). Routing, DRC, LVS, setup at every corner (+6.5 ps at SS),
  the port windows, IR, electrical and the rest pass. The routing check
  failed only on a pending row that no longer matched anything, which is
  taken out, and the record has no top rows.
- Own checks on run 24: scan shift, SLVT, utilization and IR pass; flat
  setup is met, and flat hold at FF misses on the same 7 endpoints; the
  flat clock report meets the core insertion at the partition flops
  (580.2 ps) and the `d2` skew (91.9 ps), and misses the core skew by
  2.1 ps and 214 core/`d2` crossing groups (up to 127.6 ps). The
  partition's own clock report misses 7 crossing limits by up to 2.9 ps.
- Release 1.0 (bfc169a) and its reference run, `make -k -j2 signoff` from
  a clean checkout, are recorded in `runs/release-1.0.rst`: carrier run 9
  SIGNOFF PASS, top run 22 SIGNOFF FAIL (hold at FF -3.5 ps on 19
  endpoints, port windows).
- Carrier run 11 and top run 24 were built with the Makefile's commands
  one level at a time, not by one `make signoff`. Top run 24's routed hold
  stage was stopped unfinished for time, and its routed slew stage was
  not run, since the Vt ECO left no slew miss at SS with setup met (see
  the record).

Each open item has a row in `signoff/pending` with its figure and cause.

## Targets and results

Timing is at SS with 5% derates unless another corner is named. "Bench" is
`signoff run signoff/snowbell.toml --only design,bench`, "sign-off" a whole
`signoff run`, "flat" `scripts/flat_timing.tcl` on both levels' sign-off
netlists and SPEF.

| Target (specification) | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress stall beats, workload | 0 | 0 | bench `+test=workload`, top run 24's sign-off | d6f3575 |
| Lowest accepted ingress rate | at least 15.7 Gb/s | 15.729 Gb/s | bench `+test=workload`, top run 24's sign-off | d6f3575 |
| CE latency, uncontended | at most 18 core cycles | 10 | bench `+test=ce_latency`, top run 24's sign-off | d6f3575 |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | sign-off of carrier run 11 and top run 24 | d6f3575 |
| Mutants, top's draw | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | top run 24's sign-off | d6f3575 |
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | 100%, and 100% in control | carrier run 11's sign-off | d6f3575 |
| Partition cells | about 23,000 | 22,759 logic cells, 25,015 in all | carrier run 11, sign-off's figure | d6f3575 |
| Top cells | about 15,000 | 40,959 logic cells, 45,096 in all (miss: flip-flop storage, see Limits) | top run 24, sign-off's figure | a9e3d27 |
| Partition setup and hold | 0 or better | setup +15.4 ps; hold +5.1 ps FF, +16.4 TT, +32.8 SS | carrier run 11, sign-off | d6f3575 |
| Top setup and hold, sign-off | 0 or better | setup +6.5 ps at SS; hold -3.5 ps at FF on 7 endpoints in func and shift (miss), +2.5 TT, +20.7 SS | top run 24, sign-off | a9e3d27 |
| Slew, capacitance | Liberty's limits | pass at every corner at both levels | carrier run 11, top run 24, sign-off | a9e3d27 |
| Flat timing, both levels | 0 or better | setup met in both modes; hold met at SS; at FF core -3.7 ps (one scan input) and `d2` -2.0 ps (6 endpoints) in both modes, as sign-off (miss); `d4` +11.5 | flat, top run 24 and carrier run 11 | a9e3d27 |
| Insertion at partition flops | core 595 ps, `d2` and `d4` 714 ps | core 580.2 ps at the latest, `d2` 610.6, `d4` 613.1 | flat, top run 24 and carrier run 11 | a9e3d27 |
| Skew within each domain and per crossing | at most 100 ps | core 102.1 ps (miss), `d2` 91.9, `d4` 57.2; 214 crossing groups over 100 ps at SS, up to 127.6 ps (miss); 215 limits missed in all; the partition alone misses 7 crossing limits by up to 2.9 ps | flat, top run 24 and carrier run 11; `scripts/clock_report.tcl`, carrier run 11 | a9e3d27 |
| SLVT share | at most 28% | 14.1% of 32,119 cells (partition), 15.1% of 57,626 (top) | `scripts/vt_utilization.tcl`, carrier run 11 and top run 24 | a9e3d27 |
| Utilization at the floorplan | partitions 58%, top region 52% | 58.1% and 52.1% synthesized; 76.5% and 60.6% routed | carrier run 7, top run 8; carrier run 11, top run 24 | ce791fd, a9e3d27 |
| Static IR drop per rail | at most 3% | VDD 2.279%, VSS 1.945% (partition 0.343 / 0.353, top 1.935 / 1.592) | `scripts/ir_total.py`, carrier run 11 and top run 24 | a9e3d27 |
| Scan shift, every chain | passes | passes at both levels | `scripts/scan_shift.sh`, carrier run 11 and top run 24 | a9e3d27 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass, at both levels | carrier run 11, top run 24, sign-off | a9e3d27 |
| Power | no target | 88.5 mW on the workload at TT (partition 6.2 mW alone) | top run 24, sign-off | a9e3d27 |

## Closed and open

Closed: the specification and review table, the Murphi models, the RTL at
freeze and its repairs (the one-octet eLCID decode, with eLCID 254 skipped
by four bytes, and the APB side's wait for a valid copy of the core
reset), the self-checking bench with its reference model (review finding
A2 included as a case, and a case for every fixed-size one-octet eLCID),
coverage, the four-state run, constraints by mode with a written reason
for every exception, the partition through sign-off and its views and
record rows, the top through routing, DRC, LVS, IR and setup at every
corner, `make handoff` (views and crossing skew report,
`doc/integration.rst`; last run on top run 24 and carrier run 11), and
the project's own checks, each seen to fail on a bad input.

Open, each with its row in `signoff/pending` where sign-off or an own
check reads it:

- top hold at FF, -3.5 ps on 7 endpoints (run 24), which the routed hold
  stage mends in the flow but could not route within the session;
- clock skew: core within its domain by 2.1 ps and the core/`d2`
  crossings, after six attempts (`runs/snowbell/closure-skew.rst`, runs
  23 and 24 in their records);
- flat hold at FF (the same endpoints);
- the reference rows of the top in `runs/signoff.csv`, which wait for a
  run of the top that passes;
- one `make signoff` from a clean checkout at the current commit;
- the top's cell count, 2.7 times the estimate.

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
it. CI (`.ci/run`) passed on 278013c from a fresh clone, bare environment
and empty HOME; the commits after it change run records and documents
only. The run records are in `runs/`.
