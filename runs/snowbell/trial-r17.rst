=========================================================
Top trials 17 and 17b: scan chains ordered along the tree
=========================================================

Trials on top run 16's placement (commit 6b58d0a and the working tree
after it; folders ``build/snowbell_r17`` and ``build/snowbell_r17b``, 2
and 3 threads, beside run 16's detailed routing). They stop at global
routing, which did not converge; the flow keeps the order off
(``SCAN_ORDER_BY_TREE`` empty in ``flow/snowbell/config.mk``) so that it
still builds run 16. Run 17's folder was rebuilt from synthesis by make
(the configuration file had changed), and its tree came out with the same
figures as the first tree stage on run 16's own placed database, to the
last digit.

Cause
=====

A dump of every shift link after run 16's tree (``4_cts.odb``, fast corner
alone, placement parasitics; clock arrivals and SI hold slack from
OpenSTA) split the links by whether both flops hang on one leaf net:

=========================  ======  ============  ==========  ============
Links                      count   median slack  10th pct.   under 10 ps
=========================  ======  ============  ==========  ============
same leaf net (run 16)      2,766  18.4 ps       15.8 ps             10
other leaf net (run 16)    11,116   7.8 ps        1.8 ps          7,103
=========================  ======  ============  ==========  ============

The nominal skew between neighbours is small (late arrivals differ by more
than 20 ps at 174 of the 13,882 links); what costs is the derate on both
clock branches below their common point, which pessimism removal does not
give back. The chains,
stitched by location, change leaf net at four links in five.

The order
=========

``flow/common/scan_tree_order.tcl`` runs in the top's post-tree hook
before the repair. It keeps each chain's flops, ports and root, and
orders them in one of two ways: ``depth`` walks the tree depth first
(subtrees of one gate together, nearest item next), ``leaf`` keeps only
each leaf net's flops together and goes on at the nearest flop left.

=============================  ==========  ==========  ==========
Tree stage, slow corner        run 16      17 depth    17b leaf
=============================  ==========  ==========  ==========
leaf-net changes in chains     11,116      1,698       1,698
scan wire                      22.5 mm     57.3 mm     47.5 mm
hold endpoints (15 ps margin)  3,791       1,454       1,853
hold buffers                   3,198       569         1,026
setup after repair             +0.222 ps   +2.334 ps   +2.365 ps
=============================  ==========  ==========  ==========

At the fast corner after trial 17's tree (same dump), 180 shift links
stand under 10 ps against run 16's 7,113, and 2 under 0 against 199.

The re-ordered chains were flushed by the project's shift simulation on
trial 17's netlist after the tree (``scripts/scan_shift.sh snowbell`` with
that netlist and its chain file, with the partition's views): 20 chains,
35,794 flops, PASS in 703 s. Icarus first rejected the netlist, since 28
buffers from the top's own tree hooks shared their names with their nets;
the hooks now name their nets apart (commit 5fc1f2d), and for this run the
28 nets were renamed in a scratch copy of the netlist.

Global routing
==============

Both trials ran the flow's global routing with run 16's settings. Neither
cleared its overflow in 30 extra iterations; the router then took the
non-default rule off one ``u_alloc`` gate's clock net per round and tried
again, and both were stopped after several rounds. Run 16's own global
route on the same placement converged after 9 extra iterations (25
overflowing edges after 5, spread over the region). Overflowing edges in
the flow's reports (``congestion-N.rpt`` after N extra iterations):

=========  =====================  =====================
After N    17 depth (at 229.14)   17b leaf (at 229.14)
=========  =====================  =====================
5          20 (19)                49 (20)
10         38 (17)                43 (18)
25          9 (all)               57 (17)
=========  =====================  =====================

The edges sit in one column of GCells, x = 229.14 to 229.71 um and y =
1.7 to 15 um, inside the allocator's disc (435 cells in 224-234 x 0-16
um, 324 of them ``u_alloc``). The database shows why: the top's VSS feed
runs there from M9 (228.7 to 230.3 um) through M7 and M5 (229.44 to 229.56
um, y up to 52.7 um) down to the rails, with a stacked via at every row,
so horizontal capacity in that column is low, and every net that crosses
the disc from west to east passes it. With the order, more scan wire
crosses it. A probe of trial 17's tree database with M2 at 0.45 and M4 at
0.25 (instead of 0.5 and 0.3) still left 26 edges after 20 iterations, 25
of them in that column, so the pin-layer adjustments are not the limit. A second probe took the
non-default rule off the 256 gated clock root nets of ``u_alloc`` (of 772
nets with one), which the router itself began to do: 27 edges after 10
iterations (18 in the column) and 6 after 20 (all in it), against 38 and 14
with the rules, and still not clear after 30. The rules weigh, but the
column stays the limit.

Next
====

The order is kept, switched off. It needs the via column mended first:
the feed moved off the allocator's disc, or the cells kept away from the
column at placement, then the tree order again (``depth``, the fewer hold
buffers) and judged at global routing and after the fast-corner stage.

The placement is run 16's; its picture after global routing shows the
allocator's disc at the south edge, centred near x = 225 um:

.. image:: grt-r16.png
