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
+1.9 ps. The top (run 18, `runs/snowbell/route-r18.rst`) has been routed in
detail with no router violation (nine passes, 2 h 37 min at 12 threads),
taken to GDS, and `signoff run` has run whole on it once: **SIGNOFF FAIL**,
22 checks passed (among them DRC on the tool's sample of windows, LVS,
IR drop, power, gate-level simulation, the equivalence and RTL proofs and
the mutants) and eight failed: crossings, constrained and exceptions
(mostly because the partition's Liberty view had no arcs on its `d2` and
`d4` pins, since mended in the view's constraints), routing (12 shorts of an M2 rail to the SRAMs' obstructions),
slack (setup -77.3 ps at SS, hold -8.1 ps at FF), electrical (slew),
clocks (`pclk` leaf slew at TT) and record. The figures are from the
routed database before the ECO stages on the routed block: the new
slow-corner stage (`flow/common/slow_eco.tcl`) took setup from -77.3 to
-21.3 ps before its routed patch, which did not end before landing, and the
fast-corner stage on the routed block has not run on the top. Each failing
item has a row in `signoff/pending`.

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
| Insertion at partition flops, core | at most 595 ps | core register clock pins of both levels: 535.8 min, 584.9 mean, 673.8 max ps (the latest pins miss); not yet split by level | flat clock report, top run 18 | 7199731 |
| Partition static IR drop | 0.5% (its share of 3%) | VDD 0.35%, VSS 0.38% | carrier sign-off, run 7 | 86af8da |
| Partition DRC, LVS, routing | clean | clean (0 router violations) | carrier sign-off, run 7 | 86af8da |
| Scan shift, every chain | passes | partition passes (4 chains, 5,477 flops, carrier run 7); top passes (20 chains, 35,794 flops, tree-ordered, routed netlist) | `scripts/scan_shift.sh`, carrier run 7 and top run 18 | 86af8da, c034122 |
| Top routing | no overflow, routed, DRC and LVS clean | 0 router violations after pass 8 (707,674 um); 12 shorts of the M2 VDD rail to the SRAMs' obstructions (miss); DRC and LVS passed | top run 18, sign-off | c034122 |
| Top setup and hold, sign-off | 0 or better | setup -77.3 ps (SS, 131 endpoints), hold -8.1 ps (FF, 8 endpoints), before the ECO stages on the routed block (miss) | top run 18, sign-off | c034122 |
| Flat timing, both levels | 0 or better | func SS setup -79.7 ps (core), -26.1 ps (d2); d4 hold -272.1 ps at the ingress ports, from the ingress clock's latency in the SDC (miss) | `scripts/flat_timing.tcl`, top run 18 | 7199731 |
| Total static IR drop per rail | at most 3% | VDD 2.284%, VSS 1.969% (partition 0.349 / 0.377, top 1.936 / 1.592) | `scripts/ir_total.py`, top run 18 and carrier run 7 | c034122 |
| Top SLVT share | at most 28% | 17.2% of 52,183 cells | `scripts/vt_utilization.tcl`, top run 18 | c034122 |
| Top power | no target | 87.9 mW on the workload at TT | top run 18, sign-off | c034122 |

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

Closed since top run 18's sign-off run: the partition's Liberty views carry
arcs on the pins of its divided clocks (923 of 949 pins against 210;
`sdc/carrier_views.sdc`, commit e4b36e8), and with the new crossing
entries the top's crossings and constrained checks pass on run 18's
routed database (`runs/snowbell/route-r18.rst`).

Open, with the figures in `signoff/pending`:

- Top run 18's sign-off run fails eight checks, each with a row in
  `signoff/pending` (`runs/snowbell/route-r18.rst`):
  - crossings, constrained and exceptions: the partition's Liberty view
    from `write_timing_model` had no arcs on pins whose registers sit on
    `d2` or `d4`, so those outputs read as asynchronous, 1,060 top
    endpoints were unconstrained and the multicycles through those pins
    matched nothing. The views are now written with `core` alone
    (`sdc/carrier_views.sdc`), which gives 923 of 949 pins their arcs, and
    the APB handshake's and the resets' crossing entries have been added:
    crossings and constrained then pass on the same database (`--only`),
    and 6 of the 21 exceptions (multicycles through partition pins) still
    match no path, for a reason not yet read.
  - hold at the ingress ports: with those views, hold misses at every
    corner (-326.8 ps at SS, -217.9 ps at FF, about 370 endpoints) from
    `in*_data` to the partitions, as the flat run reads too.
    `sdc/snowbell_ingress_clock.sdc` gives the virtual `d4` the arrival at
    the partitions' clock pins, without their own tree (about 420 ps),
    while port budgets count from the clock at the registers.
  - routing: 12 shorts of the M2 VDD follow-pin rail at y 95.035 um to the
    obstruction of each SRAM and regfile, whose top edges lie on that
    rail; the floorplan needs them a row lower or a halo.
  - slack: setup -77.3 ps at SS (the regfile response flops behind the
    fast-corner stage's HB4 cells, then the link table at -26 ps on the
    core reset's fanout into `d2`), hold -8.1 ps at FF behind the input
    `eg_credit`. electrical: 186 pins over the slew limit at SS. clocks:
    `pclk` leaf slew up to 210 ps at TT, where the fast-corner stage split
    leaf nets. record: no reference row for the top yet.
- The new slow-corner ECO stage on the routed block took setup to -21.3 ps
  (slew misses 186 to 8) before routing its patch; the link table's
  clock-gate enables at -21.3 ps are left, and `repair_timing` could not
  buffer their drivers. Its patch reaches 6,379 nets: the router stood at
  3,109 violations after its second pass, then met a pin without access
  (DRT-1231), started again and was stopped at landing, so the patch is in
  no figure. The fast-corner stage on the routed block, now guarded
  against taking setup back at SS, has not run on the top. The slow stage
  belongs at global routing, beside the fast one.
- Flat timing (both levels, func, SS) reads setup -79.7 ps (core) and
  -26.1 ps (d2), and hold -272.1 ps at SS and -179.5 ps at FF on 732
  paths from the ingress ports to the partitions' `d4` flops, the
  ingress budgets' latency above. Its clock report puts `core` insertion at
  535.8 to 673.8 ps (mean 584.9) against 595, and skew at 137.9 (core),
  121.1 (d2) and 134.2 ps (pclk) against 100.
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

    .ci/run                 # CI: installs what it needs, then runs `make test` (passed on e4b36e8 from a fresh clone, bare environment, in about 17 min niced beside an 8-thread ECO stage and a 4-job sign-off run; about 5 min alone on 3fb0e0a)
    make test               # lock, design, bench and coverage at both levels, mutants, four-state run, carrier to global placement, early sign-off, floorplan check
    make model              # the Murphi models (outside CI)
    make carrier-final      # the partition to its final database and GDS, with fast-corner ECO rounds after global routing and on the routed block
    make carrier-views      # its hand-off views in build/carrier/views
    make snowbell-final     # the top to its final database and GDS, likewise
    make -k signoff         # both levels from a clean checkout, sign-off at both, then the own checks (hours)

Results go to `build/`, which starts empty. `make carrier-do-STAGE` and
`make snowbell-do-STAGE` run one ORFS stage again without the stages before
it. `make signoff` has not yet run end to end: its parts were run by hand
(runs/snowbell/route-r18.rst names each command).
