..
   ----------------------------------------------------------------------------
   009_top_route.rst  Top placed, clocked and routed around the abstract
   ----------------------------------------------------------------------------

=============================================
Run 009: the top from the routed partition
=============================================

1 Cause
=======

The top was sized, placed, clocked and routed around the routed partition's
abstract (run 008), with its slow and fast views at the two corners, a skew
limit of 30 ps, the trunk on M6 and M7 and its three weight SRAMs hung on the
register tree. The make target ran from the floorplan to the GDS in one go,
so detailed routing started although timing after the tree was far from met.
The run shows where the top stands; it is not a candidate layout.

2 Findings
==========

The tree builder balanced the top's registers against the partitions' inner
latency (their views give 475 to 496 ps): the partitions' clock pins are
reached at about 240 ps and the top's registers at 675 to 817 ps, 21 levels
deep. Two faults follow from that depth.

* Reset bound: ``rst_n`` takes its input delay at the mean register arrival
  (about 800 ps), but its bound of one period ignores clock latency, so the
  path to the partitions' ``rst_n`` pins misses by 182 ps (-286 ps after the
  tree). The bound needs an input delay that does not count the tree, or a
  bound that adds the mean arrival.
* Port registers: the sample pin registers of the distributor are clocked at
  675 ps against a mean near 805 ps, so their inputs (65% of the period) miss
  setup by up to 137 ps while hold buffers pad the same paths. The limit of
  30 ps at the ports was not held once routed.

Detailed routing left 99 violations: 85 metal spacing, 9 shorts and 5 corner
spacing. Most lie at y = 420 to 423 um on M4 to M6, along the south edges of
the north partitions where their pins are, between signal wires and VDD or
VSS; 18 lie on M9 and 9 on M8 in the supply mesh.

3 Results
=========

The table gives the top at the tree and at the final layout. WNS and TNS are
setup in the functional mode at the slow corner.

.. table:: Top after the tree and routed

   ==============  ========  ===========  ===========  ===========  ========  ======  ===========
   Stage           WNS (ps)  TNS (ps)     Hold func    Hold shift   Overflow  DRC     Cell area
                                          (ps)         (ps)                           (um2)
   ==============  ========  ===========  ===========  ===========  ========  ======  ===========
   Clock tree      -286.2    -29,738      +1.9 fast    -33.8 slow   n/a       n/a     8,808
   Final, routed   -181.8    -24,590      -3.1 fast    -87.1 slow   0         99      8,944
   ==============  ========  ===========  ===========  ===========  ========  ======  ===========

Global routing ended with 3 gcell edges over the adjusted capacity, all with
free tracks. The trunk check on the final DEF::

   M6           2798.2        318.3
   M7           3123.5        197.2
   All          5972.7       9471.1
   clock nets: 134 trunk, 359 leaf
   PASS trunk on M6-M7: 99.1% (at least 95%)

Lines from the tree step and the final reports::

   [INFO CTS-0901]  Latency 287.8 - 772.4 ps, skew 484.6 ps, largest slew at a register 30.8 ps, wire 13782 um
   [INFO CTS-0901]  Latency 351.2 - 352.9 ps, skew 1.7 ps, largest slew at a register 27.5 ps, wire 996 um
   meq_top final func slow: setup wns -181.8 ps, tns -24590.4 ps, hold wns 8.4 ps, tns 0.0 ps, cells 68994
   meq_top final func fast: setup wns 35.5 ps, tns 0.0 ps, hold wns -3.1 ps, tns -15.6 ps, cells 68994
   [WARNING DRT-9910] 99 violations are left after 4 rounds; this layout does not close.

4 Open
======

Everything in section 2, and the shift-mode removal check at the reset
synchronizers (-87.1 ps slow) as in the partition. No sign-off group was run
on the top's layout.
