==============================================================
Carrier run 8: the routed round by threshold-voltage swaps
==============================================================

Run 8 is carrier run 7's routed database with a new last stage. Run 7's
routed round put 56 hold buffers in at a 5 ps margin, and its detailed
route then stood at 534 violations (M1 and M2 spacing) through all 64
passes, so the round was dropped and hold at FF stayed at +1.9 ps
(``runs/carrier/route-r7.rst``). The top had already moved its routed round
to threshold-voltage swaps (``flow/common/vt_eco.tcl``), which keep every
cell's footprint and every wire. ``make carrier-final`` now does the same
(commit 0498b1c): a setup pass at SS to 3 ps, which writes the setup guard,
then a hold pass at FF to 5 ps, which keeps every swap within the guard.

Run
===

``make CARRIER_WORK=build/carrier_r8 NUM_CORES=3 carrier-vt-eco`` on a copy
of run 7's build, then ``carrier-views`` and ``signoff run
signoff/carrier.toml -j 3 --out build/signoff/carrier_r8``. The folder
became ``build/carrier`` once the views were written; their LEF is
byte-identical to run 7's, and ``sdc/snowbell_carrier_d4.sdc`` did not
change. From ``6_0_vt_setup.log`` and ``6_0_vt_hold.log``::

  [INFO FLW-1107] vt eco: 0 endpoints with setup slack under 3 ps
  [INFO FLW-0940] eco before: hold 1.9 ps, setup 219.7 ps, slew misses 0, capacitance misses 0
  [INFO FLW-1107] vt eco: 45 endpoints with hold slack under 5 ps
  [INFO FLW-1108] vt eco: u_line/line_data[20]$_DFFE_PP_/D hold 1.9 -> 5.2 ps
  [INFO FLW-0940] eco after: hold 5.0 ps, setup -231.6 ps, slew misses 0, capacitance misses 0

The setup figure of the hold pass is the guarded one (the slow corner's
slack over the ratio 2.4), not a miss. Sign-off::

  PASS  slack        36 of 36 items passed, 226 s
  PASS  drc          3 of 3 items passed, 1006 s
  PASS  goals        1 of 1 items passed, 0 s
  figures: ... die_area_um2=6270.6 ... setup_slack_ns=0.050871 hold_slack_ns=0.005013 ...
  SIGNOFF PASS carrier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==================  ==============  ==============================
Figure              Run 7           Run 8
==================  ==============  ==============================
Hold, FF            +1.9 ps         +5.0 ps
Hold, TT            +15.0 ps        +15.0 ps
Hold, SS            +31.7 ps        +31.7 ps
Setup, SS           +50.9 ps        +50.9 ps
SLVT share          12.69%          12.56% (45 cells made slower)
Router violations   0               0 (no wire changed)
Checks passed       26              28 (goals with the outline, record)
==================  ==============  ==============================

Not done: run 8 was not rebuilt from an empty folder. ``make
carrier-final`` from a clean checkout runs the same stages in order, but
that run is still to come.
