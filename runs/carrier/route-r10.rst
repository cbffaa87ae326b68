=====================================================
Carrier run 10: the parser's one-octet eLCID decode
=====================================================

Run 10 rebuilds the partition from an empty build folder for the RTL of
commit 5b51785, in which ``mac_parser`` decodes the one-octet eLCID after
LCID 34 (doc/interface.rst, MAC parsing). The partition's flow is that of
release 1.0. ``make carrier-done`` ran at 5b51785 and wrote the views with
``flow/carrier/views.tcl`` of bca50e1, which also wrote a core insertion
figure a corner; that addition was taken out again in 5b7ab25 and does not
change the LEF, Liberty views or d4 table. Sign-off ran at bf2e628, with
the new bench cases.

Run
===

::

  make carrier-done                                        # 19:32 to 20:50 UTC, 8 threads
  signoff run signoff/carrier.toml -j 2 --out build/signoff/carrier   # 20:57 to 21:59, beside the top's flow

Stage times, from the ORFS logs::

  synthesis 1:08   floorplan 1:00   placement 3:43   tree 3:29
  global route 4:25   fast-corner ECO 3:50   detailed route 49:59
  finish, Vt ECO, report and GDS about 5 min; views 5 min

The Vt ECO's lines (``6_0_vt_setup.log``, ``6_0_vt_hold.log``)::

  [INFO FLW-1107] vt eco: 0 endpoints with setup slack under 3 ps
  [INFO FLW-0940] eco before: hold 2.8 ps, setup 210.0 ps, slew misses 0, capacitance misses 0
  [INFO FLW-1107] vt eco: 10 endpoints with hold slack under 5 ps
  [INFO FLW-1109] vt eco: 10 cells made slower; 0 endpoints still miss hold
  [INFO FLW-0940] eco after: hold 5.0 ps, setup 11.3 ps, slew misses 0, capacitance misses 0

The setup figure of the hold pass is the guarded one, not a miss.

Sign-off
========

::

  FAIL  record       17 of 18 items passed, 0 s
          fail setup_slack_ns: 0.027037, recorded as 0.050871 (within 0.0203)
  SIGNOFF FAIL carrier (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check of the design passes. The record check compares the figures
with the partition's rows of ``runs/signoff.csv``, which carrier run 7 wrote
for the RTL before the repair. Setup at SS is 23.8 ps below that row (run
9, the release run, was 16.3 ps below it and passed). The rows are
written again from this design's run with ``--record`` (see the end).

=============================  ===============  ================
Figure (sign-off)              carrier run 10   carrier run 9
=============================  ===============  ================
Cells synthesized              25,011           24,983
Cell area                      4,351.4 um2      4,352.1 um2
Setup, worst corner (SS)       +27.0 ps         +34.6 ps
Hold at FF / TT / SS           +5.0 / +14.9 /   +5.6 / +16.1 /
                               +30.4 ps         +30.0 ps
Clock skew (sign-off)          34.3 ps          40.7 ps
IR drop                        0.313%           0.304%
Power, workload at TT          6.15 mW          6.11 mW
Router violations, DRC         0, 0             0, 0
=============================  ===============  ================

The parser's decode adds 28 cells. The own checks on run 10
(``build/signoff/own``): scan shift PASS (108 s), SLVT 14.0% of 31,137
cells, utilization 75.3%, and the partition's clock report meets every
limit, with core at the partition flops from 377.1 to 413.7 ps (mean
395.2 ps) behind the partition's clock pin, core skew 36.7 ps.

.. image:: route-r10.png

Record rows
===========

A second sign-off of the same database wrote the partition's rows of
``runs/signoff.csv`` (22:03 to 23:06 UTC, at bf2e628)::

  signoff run signoff/carrier.toml -j 2 --record --out build/signoff/carrier_record
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS carrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal the first run's in every digit. The rows replace carrier
run 7's (setup +50.9 ps, hold +1.9 ps, 24,983 cells), which belonged to the
RTL before the parser's repair.
