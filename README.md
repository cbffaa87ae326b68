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

![Routed top, run 23: the four partitions (grey), the SRAMs (blue), the pin channels (beige) and the top's cells (green)](runs/snowbell/route-r23.png)

## Status

The design is **not signed off**. The figures below come from carrier
run 10 (RTL and flow of 5b51785) and top run 23 (flow of 5b7ab25, on the
same RTL), each row naming its run and commit. The RTL of 5b51785 holds two repairs
made after freeze: the partition's parser decodes the one-octet eLCID after
LCID 34 (TS 38.321 Release 16, Table 6.2.1-1b), and the APB side takes no
transfer until its copy of the core reset is valid, so a write set up just
after `presetn` while `rst_n` still holds the core is refused and has no
effect. Both levels were laid out again for it, from empty build folders.

- The partition, carrier run 10, reads **SIGNOFF PASS** with 27 checks;
  its rows of `runs/signoff.csv` were written from it
  (`runs/carrier/route-r10.rst`).
- The top, run 23 on carrier run 10, reads **SIGNOFF FAIL** with 27 checks passed
  (`runs/snowbell/route-r23.rst`). Routing fails on two M6 shorts of
  one net against a partition's edge, hold at FF misses by 11.5 ps on 43
  endpoints (42 crossbar entry registers, one SRAM data pin), and the
  record has no top rows. The ingress port windows, setup at every corner
  (+3.6 ps at SS), DRC, LVS, IR, electrical and the rest pass. The routed
  hold stage that puts delay cells on those endpoints (and routes the
  shorted net again) ran out of time: its patch took about 18 minutes a
  router pass over the whole die after a DRT-1231 retry, and it was
  stopped before it wrote anything.
- Own checks on run 23: scan shift, SLVT, utilization and IR pass; flat
  setup is met; flat hold at FF misses on the same 43 endpoints, while the
  two `scan_in` paths of run 22 now meet it; the flat clock report meets
  the core skew (93.6 ps) and the core insertion at the partition flops
  (593.8 ps), and misses `d2` skew by 0.5 ps and 252 core/`d2` crossing
  groups (up to 150.0 ps).
- Release 1.0 (bfc169a) and its reference run, `make -k -j2 signoff` from
  a clean checkout, are recorded in `runs/release-1.0.rst`: carrier run 9
  SIGNOFF PASS, top run 22 SIGNOFF FAIL (hold at FF -3.5 ps, port windows).
- Run 23 was built with the Makefile's commands one level at a time
  (`make carrier-done`, `make snowbell-final`, the views, sign-off and own
  checks), not by one `make signoff`; its routed hold stage was stopped
  unfinished (see the record).

Each open item has a row in `signoff/pending` with its figure and cause.

## Targets and results

Timing is at SS with 5% derates unless another corner is named. "Bench" is
`signoff run signoff/snowbell.toml --only design,bench`, "sign-off" a whole
`signoff run`, "flat" `scripts/flat_timing.tcl` on both levels' sign-off
netlists and SPEF.

| Target (specification) | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress stall beats, workload | 0 | 0 | bench `+test=workload`, top run 23's sign-off | bf2e628 |
| Lowest accepted ingress rate | at least 15.7 Gb/s | 15.729 Gb/s | bench `+test=workload`, top run 23's sign-off | bf2e628 |
| CE latency, uncontended | at most 18 core cycles | 10 | bench `+test=ce_latency`, top run 23's sign-off | bf2e628 |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | sign-off of carrier run 10 and top run 23 | bf2e628 |
| Mutants, top's draw | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | top run 23's sign-off | bf2e628 |
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | 100%, and 100% in control | carrier run 10's sign-off | bf2e628 |
| Partition cells | about 23,000 | 22,754 logic cells, 25,011 in all | carrier run 10, sign-off's figure | 5b51785 |
| Top cells | about 15,000 | 40,959 logic cells, 45,096 in all (miss: flip-flop storage, see Limits) | top run 23, sign-off's figure | 5b7ab25 |
| Partition setup and hold | 0 or better | setup +27.0 ps; hold +5.0 ps FF, +14.9 TT, +30.4 SS | carrier run 10, sign-off | 5b51785 |
| Top setup and hold, sign-off | 0 or better | setup +3.6 ps at SS; hold -11.5 ps at FF on 43 endpoints in func and shift (miss), +7.2 TT, +27.1 SS | top run 23, sign-off | 5b7ab25 |
| Slew, capacitance | Liberty's limits | pass at every corner at both levels | carrier run 10, top run 23, sign-off | 5b7ab25 |
| Flat timing, both levels | 0 or better | setup met in both modes; hold met at SS; at FF `d2` -11.5 ps on 43 endpoints in both modes, as sign-off (miss); `d4` +8.7, core +4.6 | flat, top run 23 and carrier run 10 | 5b7ab25 |
| Insertion at partition flops | core 595 ps, `d2` and `d4` 714 ps | core 593.8 ps at the latest, `d2` 597.1, `d4` 607.1 | flat, top run 23 and carrier run 10 | 5b7ab25 |
| Skew within each domain and per crossing | at most 100 ps | core 93.6, `d2` 100.5 ps (miss), `d4` 21.4; 252 crossing groups over 100 ps at SS, up to 150.0 ps (miss); 253 limits missed in all | flat, top run 23 and carrier run 10 | 5b7ab25 |
| SLVT share | at most 28% | 14.0% of 31,137 cells (partition), 16.6% of 52,409 (top) | `scripts/vt_utilization.tcl`, carrier run 10 and top run 23 | 5b7ab25 |
| Utilization at the floorplan | partitions 58%, top region 52% | 58.1% and 52.1% synthesized; 74.3% and 58.4% routed | carrier run 7, top runs 8 and 20 | ce791fd, 294ce45 |
| Static IR drop per rail | at most 3% | VDD 2.248%, VSS 1.871% (partition 0.313 / 0.279, top 1.935 / 1.592) | `scripts/ir_total.py`, carrier run 10 and top run 23 | 5b7ab25 |
| Scan shift, every chain | passes | passes at both levels | `scripts/scan_shift.sh`, carrier run 10 and top run 23 | 5b7ab25 |
| Routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS pass; top: DRC and LVS pass, routing fails on two M6 shorts of one net at a partition edge (miss) | carrier run 10, top run 23, sign-off | 5b7ab25 |
| Power | no target | 88.1 mW on the workload at TT (partition 6.1 mW alone) | top run 23, sign-off | 5b7ab25 |

## Closed and open

Closed: the specification and review table, the Murphi models, the RTL at
freeze, the self-checking bench with its reference model (review finding A2
included as a case), coverage, the four-state run, constraints by mode with
a written reason for every exception, the partition through sign-off and its
views, the top through DRC, LVS, IR and setup at every corner (routing
and hold at FF were clean in earlier runs, run 20 with its slew ECO, and
are open in run 23), `make handoff` (views and crossing skew report,
`doc/integration.rst`; last run on the release run's databases), and the
project's own checks, each seen to fail on a bad input.

Closed this round: the parser's one-octet eLCID decode and the APB
side's wait for a valid copy of the core reset, each with a bench case that
fails on the RTL before the repair (`+test=elcid` on the partition bench,
the eLCID forms in `+test=mixed`, and `+test=apb_reset_order`, also run
inside `+test=apb_reset`); ten cases of the specification that a reader
had to guess, now written in `doc/interface.rst` and `doc/plan.rst`; the
partition's layout and sign-off for the new RTL (carrier run 10) with its
record rows.

Open, each with its row in `signoff/pending` where sign-off or an own
check reads it:

- top routing, two M6 shorts of `line_length[4]` at `u_carrier1`'s edge
  (run 23);
- top hold at FF, -11.5 ps on 43 endpoints (run 23), which the routed hold
  stage is written to mend but did not finish;
- clock skew: `d2` within its domain by 0.5 ps and the core/`d2`
  crossings, after five attempts (`runs/snowbell/closure-skew.rst`, run
  23 in its record);
- flat hold at FF (the same endpoints);
- the reference rows of the top in `runs/signoff.csv`, which wait for a
  clean run of the top that passes;
- one `make signoff` from a clean checkout at the current commit;
- the top's cell count, 2.7 times the estimate.

Scripts outside the build and CI: `make snowbell-skew-eco`
(`flow/snowbell/skew_eco.tcl` with `flow/snowbell/crossing_trim.tcl`) and
`flow/snowbell/skew_estimate.tcl`, the fourth skew attempt, which no run
of `make signoff` calls. They were run at eb01170 on top run 20's routed
database (`runs/snowbell/closure-skew.rst`), and not on run 23.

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
it. CI (`.ci/run`) passed on 11cd447 from a fresh clone, bare environment
and empty HOME, as it did on bf2e628; the commits after 11cd447 change
documents only. The run records are in `runs/`.
