..
   ----------------------------------------------------------------------------
   008_partition_route.rst  Routing, GDS and abstract of the partition
   ----------------------------------------------------------------------------

=========================================
Run 008: the partition routed to GDS
=========================================

1 Cause
=======

The partition of run 007 was routed on M2 to M6, with its M6 straps as supply
pins, streamed to GDS and written as an abstract: a LEF and one timing view
for each of the slow, typical and fast corners, each view in a session of its
own and from constraints without a driving cell. The trunk nets (clock nets
that reach no register or SRAM) are held to M5 and M6 in global routing, and
the routed DEF is checked for the share of trunk wire on those layers.

2 Fix
=====

No setting was changed for routing. Global routing ended with 520 gcell edges
over the adjusted capacity (25% held back on each layer), all with free
tracks, so no edge was short of real tracks, and the clock slack at global
route was +0.2 ps. Detailed routing was started on that.

3 Results
=========

The table gives the functional mode at the slow corner for setup, and the
worst hold of each mode, from the extracted final layout.

.. table:: Partition from the tree to the final layout

   ==============  ========  ========  ===========  ===========  ========  ======  =============
   Stage           WNS (ps)  TNS (ps)  Hold func    Hold shift   Overflow  DRC     Cell area
                                       (ps)         (ps)                           (um2)
   ==============  ========  ========  ===========  ===========  ========  ======  =============
   Clock tree      -1.0      -1.0      +10.1 fast   -50.1 slow   n/a       n/a     25,339
   Final, routed   -3.3      -11.8     +9.3 fast    -43.5 slow   0         0       25,811
   ==============  ========  ========  ===========  ===========  ========  ======  =============

The routed layout holds 210,496 cells at 78% utilization. The router's last
pass left no violation. The trunk check on the final DEF::

   Layer    Trunk (um)  Leaves (um)
   M5           6651.7       3620.5
   M6           7592.3        988.8
   All         14320.6      33204.5
   clock nets: 468 trunk, 1079 leaf
   PASS trunk on M5-M6: 99.5% (at least 95%)

The check was seen to fail on bad inputs: with M2 and M3 as the allowed
layers it reports 0.2% and exits 1, and on the placed DEF, which has no routed
trunk, it exits 2.

Lines from the timing reports of the final layout::

   meq_cluster final func slow: setup wns -3.3 ps, tns -11.8 ps, hold wns 21.1 ps, tns 0.0 ps, cells 210496
   meq_cluster final func fast: setup wns 193.0 ps, tns 0.0 ps, hold wns 9.3 ps, tns 0.0 ps, cells 210496
   meq_cluster final shift slow: setup wns 4062.6 ps, tns 0.0 ps, hold wns -43.5 ps, tns -76.0 ps

The abstract's clock tree path in the slow view is 475 to 496 ps (max) and
411 to 433 ps (min); in the fast view 274 to 286 ps.

4 Open
======

* Setup misses by 3.3 ps on datapath registers of the solver.
* The shift and capture hold miss is the reset synchronizer's removal check
  of run 007, still without its exception.
* 27 data pins exceed the 70 ps slew limit at the slow corner (up to 110 ps),
  on long single wires behind ``rebuffer`` and ``input`` cells, and one SRAM
  clock feed reaches 45.7 ps against 40. The flow's repair leaves them; they
  will fail the electrical check.
* The flow's drop analysis read 51 mV worst on VDD with its default feed
  points; the partition's budget of 0.5% was not judged by sign-off.
* No sign-off group was run on the routed layout.
