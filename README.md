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

![Placed top level: partitions grey, SRAMs blue, top cells green](runs/snowbell/place-r7.png)

The design is **not signed off**. The RTL is not frozen, the outline is not
fixed, and no level has a clock tree, routing or GDS yet. No `signoff/pending`
file exists because no whole sign-off run has been made; the checks that CI
runs all pass.

## Targets and results

Figures come from the runs named, on the commit given. "Bench" is
`signoff run signoff/snowbell.toml --only design,bench`, "mutants" the same
with `--only mutants`. Placement figures are at the slow corner with 5%
derates and 3% uncertainty, ideal clocks and placement parasitics.

| Target (specification) | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress stall beats, workload | 0 | 0 | bench `+test=workload` | 6a30a81 |
| Lowest accepted ingress rate | at least 15.7 Gb/s | 15.729 Gb/s | bench `+test=workload` | 6a30a81 |
| CE latency, uncontended | at most 18 core cycles | 10 | bench `+test=ce_latency` | 6a30a81 |
| Bench runs | 12 of 12 pass | 12 of 12, about 27 to 30 s of simulation | bench | 6a30a81 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | mutants | 6a30a81 |
| Partition cells (`LOGICAL_CHANNELS` = 18) | about 23,000 | 23,097 logic cells, 25,433 in all | `runs/carrier/synthesis.rst` | 55cbc9a |
| Top cells | about 15,000 | 41,027 logic cells, 45,175 in all (miss) | snowbell run 7 synthesis | 757d38e |
| Carrier placed setup slack | no worse than about -50 ps | core +35.2 ps, d2 +59.0 ps, d4 +68.3 ps, TNS 0 | carrier-r2c, `runs/carrier/placement-r2.rst` | 99a93d9 |
| Carrier hold, fast corner, ideal clocks | met after the clock tree | -5.05 ps (`div_sync` input) | carrier-r2c | 99a93d9 |
| Carrier utilization | 58% at the floorplan | 58.3% floorplan, 65.1% placed | carrier-r2c | 99a93d9 |
| SLVT share | at most 28% | 15.9% (carrier, placed) | carrier place-18 | 55cbc9a |
| Top placed setup slack | no worse than about -50 ps | core +12.6 ps, d2 +19.5 ps, d4 +158.9 ps, pclk +5,042 ps, TNS 0 | snowbell run 7, `runs/snowbell/placement-r7.rst` | 757d38e |
| Top hold, fast corner, ideal clocks | met after the clock tree | -19.35 ps (SRAM write data) | snowbell run 7 | 757d38e |
| Top region utilization | 52% | 74.8% (miss) | snowbell run 7 | 757d38e |
| Top static IR drop, floorplan grid, SRAMs only | 2.5% (top's share of 3%) | VDD 1.46%, VSS 1.53% | `runs/snowbell/floorplan.rst` | 649d231 |
| Setup and hold in both modes, routed | closed | not run | | |
| Insertion delay and skew | 595 / 714 ps, 100 ps | not run | | |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table with the plan's findings, the second review's cases and the review of
the area changes (`doc/design_review.rst`), the two Murphi models of the
reorder window (`make model`), the full RTL of both levels, the
self-checking bench with its reference model (all goals met), the mutation
bars, the four-state run (`tb/fourstate.sh`), the constraints of both levels
by mode, and the flow of both levels through detailed placement.

Open:

- The top synthesizes to 2.7 times its 15,000-cell estimate, because the
  write FIFOs, the link table, the descriptor slots and the per-bearer state
  are flip-flops. The logic count (41,027) stays under the sign-off size
  bar of 45,000. The top region is far above 52% use, and the outline has
  to be recomputed from the final counts at RTL freeze.
- The partition's timing view has no arcs on its `d2` and `d4` pins, so the
  top times those pins from a view built from the port budgets, with
  multicycles that correct it (`sdc/snowbell_partitions.sdc`). Timing through
  partition pins is an estimate until flat timing runs.
- The top has no `d4` register, so `d4` is a virtual clock at the top.
- Review finding A2 (a bearer of small PDUs 32 COUNTs ahead of a busy egress
  parks and stops its carrier) is open. A3 is fixed and covered by a unit
  test only, not yet by the bench.
- Mutant survivors: two in the cfg read path and the gearbox mask that no
  port shows, one recheck term that the bench does not reach, and two in
  control logic.
- No clock tree, routing, GDS or full sign-off run at either level yet.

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

    .ci/run                 # CI: installs what it needs, then runs `make test` (10 min 40 s on commit 66f6717)
    make test               # lock, design and bench at both levels, mutants, four-state run, carrier to global placement, early sign-off, floorplan check
    make model              # the Murphi models (outside CI)
    make carrier-place      # the partition through detailed placement
    make snowbell-place     # the top through detailed placement

Results go to `build/`, which starts empty. `make signoff`, the whole sign-off run of both levels, comes with routing and is not written yet.
