====
Runs
====

One row for each run that decided something. Slack is setup slack at the
slow corner (SS, 5% derates, 3% uncertainty) with ideal clocks and placement
parasitics, worst over the clock groups. Hold is at the fast corner, with ideal
clocks up to carrier-r2c and top run 7. From carrier run 3 on, clocks are
propagated through the built tree, and run 4's figures are sign-off's, from
extracted parasitics. The records behind the rows are in ``carrier/`` and
``snowbell/``.

=====================  ========  ====================  =========  ========  =========  ========  ===  =========  ==========================
Run                    Level     Stage reached         WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Area       Outcome
=====================  ========  ====================  =========  ========  =========  ========  ===  =========  ==========================
synth-32               carrier   synthesis             n/a        n/a       n/a        n/a       n/a  n/a        32,661 logic cells at the
                                                                                                                 RTL default of 32
synth-trials           carrier   synthesis             n/a        n/a       n/a        n/a       n/a  3,405 um2  18 nearest 23,000 cells
place-ties             carrier   floorplan             n/a        n/a       n/a        n/a       n/a  58.5%      5,260 tie cells, stopped
place-donttouch        carrier   global placement      n/a        n/a       n/a        n/a       n/a  65.6%      RSZ-3006 on scan_en
place-16               carrier   detailed placement    +100.2     0         +0.22      n/a       n/a  65%        met, no derates in stages
place-16-derate        carrier   detailed placement    +93.8      0         +0.21      n/a       n/a  61.4%      met with derates
place-18               carrier   detailed placement    +119.3     0         -4.97      n/a       n/a  65.0%      met, 0.45 ns budgets
carrier-r2             carrier   detailed placement    +31.7      0         +10.8      n/a       n/a  65%        met, 0.55 ns budgets;
                                                                                                                 3,108 floating supply pins
carrier-r2c            carrier   detailed placement    +35.2      0         -5.05      n/a       n/a  65.1%      met, supplies connected
snowbell run 1         snowbell  resize (stopped)      -196       n/a       n/a        n/a       n/a  n/a        scan_en budget left no wire
snowbell run 2         snowbell  global placement      -2328      -311000   n/a        n/a       n/a  n/a        pre-tree view unusable
snowbell run 3         snowbell  detailed (failed)     -179       -27000    -18.9      n/a       n/a  0.708      DPL-0011 on the regfiles
snowbell run 5         snowbell  detailed placement    -179       -27000    -19.9      n/a       n/a  0.708      cfg relay and in_ready short
snowbell run 7         snowbell  detailed placement    +12.6      0         -19.35     n/a       n/a  0.748      met with widened budgets
carrier run 3          carrier   clock tree            -35.4      n/a       n/a        0         n/a  67%        trees balanced at the roots
carrier run 4          carrier   GDS, sign-off         +37.4      0         -16.8      0         0    73.6%      routed; hold and slew open
snowbell run 8         snowbell  global route, failed  -9.6       -87       -77.8      n/a       n/a  0.556      GRT-0028 on carrier 0
snowbell run 9         snowbell  clock tree, failed    n/a        n/a       n/a        n/a       n/a  n/a        RSZ-0060 in hold repair
snowbell run 10        snowbell  global route stopped  +3.5       -9        +12.3      14,644    n/a  n/a        tie nets of carrier 0 over
                                                                                                                 the partition
snowbell run 11        snowbell  global route stopped  n/a        n/a       n/a        yes       n/a  n/a        density 0.62, carrier 0 not
                                                                                                                 yet moved
snowbell run 12        snowbell  clock tree, stopped   -140       n/a       n/a        n/a       n/a  n/a        d2 padding not seen in
                                                                                                                 the session
snowbell run 13        snowbell  global route stopped  +0.2       0         +15.0      7,569     n/a  n/a        APB buffers in carrier 2's
                                                                                                                 channel
snowbell run 14        snowbell  global route stopped  +0.6       0         +15.0      1,312     n/a  n/a        u_alloc packed along the
                                                                                                                 south edge
snowbell run 15        snowbell  global route          +0.8       0         +15.0      0         n/a  n/a        channel rows cut, 0.62
carrier run 5          carrier   GDS, sign-off         +40.4      0         +0.6       0         0    74.5%      fast-corner ECO; slew open
snowbell run 15 ECO    snowbell  detailed route,       n/a        n/a       -1.9       0         n/a  n/a        rounds on global-route
                                 stopped                                                                         parasitics; 44,334 router
                                                                                                                 violations after pass 1
carrier run 6          carrier   GDS, sign-off         +49.7      0         +2.7       0         0    74.6%      routed ECO: slew split,
                                                                                                                 5 ps hold margin
carrier run 7          carrier   GDS, sign-off         +50.9      0         +1.9       0         0    74.3%      rebuilt from the checkout;
                                                                                                                 routed ECO not clean, dropped
snowbell run 16        snowbell  detailed route,       +0.1       0         -16.0      0         n/a  n/a        delay cells, M2-M4 cut; 33,879
                                 not ended                                                                       router violations after pass 1
                                                                                                                 and 654 after pass 8
snowbell trial 17      snowbell  global route,         +2.3       0         +15.1      9         n/a  n/a        scan order along the tree;
                                 stopped                                                                         569 hold buffers, overflow
                                                                                                                 in one via column
snowbell trial 18a     snowbell  global route,         +0.6       0         +15.0      154       n/a  n/a        density 0.50, tree order;
                                 stopped                                                                         overflow in the strips beside
                                                                                                                 carrier 2 (after 15)
snowbell trial 18b     snowbell  global route,         +0.2       0         +15.0      45        n/a  n/a        density 0.50, no order;
                                 stopped                                                                         3,376 hold buffers, overflow
                                                                                                                 beside carrier 2
snowbell run 18        snowbell  global route          +0.3       0         +15.0      0         n/a  n/a        density 0.55, tree order, no
                                                                                                                 NDR under 10 um; 851 hold
                                                                                                                 buffers; -19.3 ps at global
                                                                                                                 route; router trial 28,545
                                                                                                                 after pass 1, 3,988 after 3
snowbell run 18        snowbell  GDS, sign-off         -77.3      -2092     -8.1       0         0    58.8%      routed in 9 passes; sign-off
(routed)                                                                                                         FAIL: crossings, routing (12
                                                                                                                 rail shorts), slack, clocks,
                                                                                                                 electrical, constrained,
                                                                                                                 exceptions, record
snowbell run 19        snowbell  GDS, sign-off         -24.0      n/a       -12.3      0         1    n/a        after the routed ECO; one
(routed)                                                                                                         router violation in the link
                                                                                                                 table; SIGNOFF OPEN
snowbell run 20        snowbell  GDS, sign-off         +5.9       0         -1.2       0         0    58.4%      direct link-table gates;
(routed)                                                                                                         SIGNOFF OPEN, 27 passed
carrier run 8          carrier   GDS, sign-off         +50.9      0         +5.0       0         0    74.3%      routed ECO by Vt swaps;
                                                                                                                 SIGNOFF PASS, 28 passed
snowbell run 21        snowbell  GDS, sign-off         -6.9       -14       -12.1      0         0    58.8%      late d2 tree from the
(routed)                                                                                                         shared branch; SIGNOFF FAIL
snowbell run 20,       snowbell  sign-off              +5.9       0         +1.1       0         0    58.4%      pclk hold exception towards
sdc a7c8f5d                                                                                                      d2; SIGNOFF OPEN, 28 passed
                                                                                                                 (slew, record)
carrier run 9          carrier   GDS, sign-off         +34.6      0         +5.6       0         0    75.3%      release run at bfc169a;
(release 1.0)                                                                                                    SIGNOFF PASS, 27 passed
snowbell run 22        snowbell  GDS, sign-off         +11.0      0         -3.5       0         0    58.6%      release run; SIGNOFF FAIL
(release 1.0)                                                                                                    (hold at FF, port windows);
                                                                                                                 slew ECO not converged
carrier run 10         carrier   GDS, sign-off         +27.0      0         +5.0       0         0    75.3%      eLCID decode (5b51785);
                                                                                                                 SIGNOFF PASS, 27 passed,
                                                                                                                 record rows written
snowbell run 23        snowbell  GDS, sign-off         +3.6       0         -11.5      0         2    58.6%      APB repair, carrier run 10;
                                                                                                                 SIGNOFF FAIL (routing: two
                                                                                                                 M6 shorts; hold at FF open);
                                                                                                                 routed hold stage unfinished
carrier run 11         carrier   GDS, sign-off         +15.4      0         +5.1       0         0    76.5%      eLCID 254 (d6f3575);
                                                                                                                 all checks pass, record
                                                                                                                 rows written again
snowbell run 24        snowbell  GDS, sign-off         +6.5       0         -3.5       0         0    60.6%      carrier run 11; grt hold
                                                                                                                 margin, SLVT trunk; SIGNOFF
                                                                                                                 FAIL (hold at FF on 7 open;
                                                                                                                 stale routing row)
snowbell run 25        snowbell  GDS, sign-off         +6.5       0         +2.1       0         0    60.6%      run 24's routed block, Vt
                                                                                                                 ECO again (indexed names,
                                                                                                                 branch delays, clock trim);
                                                                                                                 SIGNOFF PASS, 29 passed,
                                                                                                                 record rows written
=====================  ========  ====================  =========  ========  =========  ========  ===  =========  ==========================

The hold figure of carrier-r2 was read at the slow corner. The carrier runs
are described in ``carrier/synthesis.rst``, ``carrier/placement.rst`` and
``carrier/placement-r2.rst``, and the top's in ``snowbell/synthesis.rst``,
``snowbell/floorplan.rst``, ``snowbell/placement.rst`` and
``snowbell/placement-r7.rst``, and this freeze's in ``carrier/clock-tree-r3.rst``,
``carrier/route-r4.rst`` and ``snowbell/cts-r8.rst``, and the later ones in
``carrier/route-r5.rst``, ``carrier/route-r6.rst``, ``carrier/route-r7.rst``, ``snowbell/route-r10-r14.rst``, ``snowbell/route-r15.rst``, ``snowbell/route-r16.rst``, ``snowbell/trial-r17.rst``, ``snowbell/grt-r18.rst`` and ``snowbell/route-r18.rst``. For the top the
area column gives the top region's use (cells and SRAMs over the region),
against 52%. The top's setup and hold from run 10 on are the flow's after the
tree, at SS with placement parasitics and a 15 ps hold margin; its overflow
is the count of overflowing global-route edges in the congestion report
after 25 (run 10, trial 17, trial 18b), 5 (run 13), 15 (trial 18a) or 30 (runs 14 and 18) extra iterations. Routed run 18's figures are sign-off's (setup at SS, hold at FF, extracted), its DRC column the router's count, and so are those of the routed runs after it, recorded in ``snowbell/route-r19.rst``, ``snowbell/cts-r20.rst``, ``snowbell/route-r20.rst``, ``carrier/route-r8.rst`` and ``snowbell/route-r21.rst``, and the release run's in ``release-1.0.rst``, and carrier run 10's and top run 23's in ``carrier/route-r10.rst`` and ``snowbell/route-r23.rst``, and carrier run 11's and top run 24's in ``carrier/route-r11.rst`` and ``snowbell/route-r24.rst``, and top run 25's in ``snowbell/route-r25.rst``. The causes behind the last runs are gathered by class in ``snowbell/closure-hold.rst``, ``snowbell/closure-slew.rst`` and ``snowbell/closure-skew.rst``.
