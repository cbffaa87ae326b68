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

![Routed carrier partition (run 4)](runs/carrier/route-r4.png)

The design is **not signed off**. The RTL is frozen (commit 93c5c1d) with
`LOGICAL_CHANNELS` = 18, and the outline is fixed at 596.16 x 99.36 um
(59,234.5 um2), with partitions of 69.12 x 90.72 um and a top region of
294.68 um (doc/plan.rst, RTL freeze). The partition has been taken to GDS
and its hand-off views, and `signoff run` has run whole on it twice. The
second run (with `--record`, which wrote `runs/signoff.csv`) passed 23
checks and failed slack (hold), electrical (slew) and mutants. Those three
stand in `signoff/pending`, which was written while that run was under way,
so its verdict line still reads SIGNOFF FAIL. The top has been placed and given
its clock tree on the frozen outline (run 8; run 9 on the partition's
routed views stopped in hold repair with RSZ-0060), but has no routed
database, GDS or sign-off run yet.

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
| Mutants, partition's draw | 26 of 30, and 14 of 20 in control | 20 of 30 (miss) | carrier sign-off, run 4 | 7627689 |
| Partition cells (`LOGICAL_CHANNELS` = 18) | about 23,000 | 22,729 logic cells, 24,983 in all | carrier run 4 synthesis | 7627689 |
| Top cells | about 15,000 | 40,971 logic cells, 45,094 in all (miss) | top run 8 synthesis | 7627689 |
| Partition setup, routed | 0 or better | +37.4 ps (SS, both modes) | carrier sign-off, run 4 | 7627689 |
| Partition hold, routed | 0 or better | -16.8 ps FF, -4.0 ps TT (miss) | carrier sign-off, run 4 | 7627689 |
| Partition slew | Liberty's limits | 10 pins 5 ps over at FF (miss) | carrier sign-off, run 4 | 7627689 |
| Partition utilization | 58% at the floorplan | 58.1% synthesized, 73.6% routed | carrier run 4 | 7627689 |
| Top region utilization | 52% at the floorplan | 52.1% synthesized, 55.6% placed | top run 8 | 7627689 |
| SLVT share | at most 28% | 12.9% (partition, routed) | `scripts/vt_utilization.tcl`, run 4 | 7627689 |
| Partition insertion and skew, own tree | share of 595 / 714 ps, 100 ps | core 403, d2 414, d4 420 ps mean; skew 30 ps; crossings 84 ps at most | `scripts/clock_report.tcl`, run 4 | 7627689 |
| Insertion at partition flops, core | at most 595 ps | about 653 ps, estimate from both levels (miss) | top run 8 and carrier run 4 | 7627689 |
| Partition static IR drop | 0.5% (its share of 3%) | VDD 0.39%, VSS 0.34% | carrier sign-off, run 4 | 7627689 |
| Partition DRC, LVS, routing | clean | clean (0 router violations) | carrier sign-off, run 4 | 7627689 |
| Scan shift, every chain | passes | partition passes (4 chains, 5,477 flops) | `scripts/scan_shift.sh carrier`, run 4 | 7627689 |
| Top setup and hold, static IR, DRC | closed | not run | | |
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

Open, with the figures in `signoff/pending`:

- Partition hold at FF and TT and slew at FF. The flow repairs at the slow
  corner only, because with both corners loaded OpenSTA gives `d2` and `d4`
  the slow latency up to their dividers at the fast corner, which made the
  flow insert 5,274 hold buffers for misses that do not exist. A fast-corner
  ECO on the routed database is the next step.
- The partition's own mutation draw catches 20 of 30.
- `core` insertion at the partition flops is about 653 ps against 595 ps.
  The partition's tree alone takes 403 ps against the plan's 220 ps.
- The top's hold repair after the tree ran out of buffers (RSZ-0060, more
  than 8,000) on port paths with a 35 ps margin at the slow corner.
- The top: detailed routing, GDS, its sign-off run, the flat timing run,
  the total IR drop and the top's scan shift have not run. The partition's
  Liberty view from `write_timing_model` has no arcs on pins whose registers
  sit on `d2` or `d4`, so the top's own sign-off will time those pins only
  through the flat run.
- The top synthesizes to 2.7 times its 15,000-cell estimate, because the
  write FIFOs, the link table, the descriptor slots and the per-bearer state
  are flip-flops. The outline was sized from the real count.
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

    .ci/run                 # CI: installs what it needs, then runs `make test` (about 19 min on e0b8b7f, loaded machine)
    make test               # lock, design, bench and coverage at both levels, mutants, four-state run, carrier to global placement, early sign-off, floorplan check
    make model              # the Murphi models (outside CI)
    make carrier-final      # the partition to its final database and GDS, with the fast-corner ECO after global routing
    make carrier-views      # its hand-off views in build/carrier/views
    make snowbell-final     # the top to its final database and GDS, likewise
    make -k signoff         # both levels from a clean checkout, sign-off at both, then the own checks (hours)

Results go to `build/`, which starts empty. `make carrier-do-STAGE` and
`make snowbell-do-STAGE` run one ORFS stage again without the stages before
it. `make signoff` has not yet run end to end: this session ran its parts by
hand.
