..
   ----------------------------------------------------------------------------
   011_top_clock_plan.rst  Top clock plan, route gate, pin-edge DRC, reset
   ----------------------------------------------------------------------------

==============================================
Run 011: the top's clock plan and route gate
==============================================

1 Cause
=======

In run 009 the tree builder balanced the top's registers against the
partitions' inner latency. It reached the partitions' clock pins at about
240 ps and the top's registers at 675 to 817 ps through 21 levels, so the
top's own registers spread over 140 ps and the sample pin registers sat
130 ps before the mean. Three further faults were open.

* ``rst_n`` took its input delay at the mean register arrival (about
  800 ps), which its bound of one period, set to ignore clock latency, did
  not remove.
* The 99 router violations had two causes. At the north partitions' pin edge
  (y = 423.09 um) the top's M5 straps ran up to 0.13 um from the partition
  and its nearest M6 strap lay 9 nm from it, so pins above a strap could be
  reached only by a jog on M4 at the edge or a via into the abstract, whose
  M4 to M6 are closed up to the edge (53 violations, all at pins over straps,
  5.4 um apart). The M8 and M9 straps, 1.6 um wide, stood 0.8 um apart where
  the rules ask 1.0 um for that width and run length (46 violations).
* Detailed routing started whatever global routing left.

2 Fix
=====

Clock plan of the top:

* The partitions' clock pins are taken off the clock before the tree, so
  that the tree builder balances the top's registers alone (latency about
  300 ps, 9 levels, skew 4 ps by its own estimate).
* A feed of BUFx16f repeaters at most 75 um apart then runs from the west
  port along the strip's centre line to a point midway between the two
  columns of partition pins, where one buffer drives both branches, out to
  each column and up and down to each pin (12 buffers, 7 on the way to each
  pin).
* A line of BUFx4 buffers between the port and the register tree's root
  delays the top's registers. Its length is set at the slow corner from the
  partitions' mean register arrival (feed arrival plus the midway clock tree
  path of the slow view, 342 ps) less a lead of 100 ps.
* Trunk nets, feed included, are held to M6 and M7.

The lead is a trade. Input delays count from a register near the mean, and
neither the flow's timer nor OpenSTA removes the common part of the clock
path from such a path (CRPR 0.0 in both). The derates (1.10 and 1.05 late,
0.95 early) then take about 0.13 of the latency from each side of a port's
window. With the top at 575 ps the sample inputs (65% outside) had a window
of -48 ps. A lead within the specification's 120 ps of skew across the
hierarchy shortens the top's latency: the window grew to -28 ps at 55 ps of
lead and to -15 ps at 130 ps. Paths to and from the partitions kept their
slack at 100 ps.

Other fixes:

* Route gate: after global routing the stage writes its worst setup and
  hold slack (functional mode, both corners), and a gate passes detailed
  routing only within 5% of the period (-35.7 ps) and with no gcell edge short
  of tracks. ``ROUTE_GATE=0`` reports the gate and routes all the same, and
  ``ROUTE_GATE_WNS_PCT`` sets the share. The gate failed as it should on the
  figures of run 009 (setup -181.8 ps) and on a log with 12 edges short of
  tracks.
* The top's grid keeps its M5 and M6 straps and rails 1.5 um clear of the
  partitions' south and north edges (a halo on the partition grid), and the
  M8 and M9 straps stand 1.2 um apart.
* ``rst_n`` and ``rst_reg_n`` take their input delay from the clock edge at
  the pin, so that the bound of one period counts the reset path alone.
* In the test modes the hold check from both resets to the asynchronous
  pins is cut, as in the partition.

3 Results
=========

The table compares run 009 with this run, which uses the abstract of run
010. Offsets are the partitions' mean register arrival less the top's,
midway between early and late.

.. table:: Top before and after

   ================================  ===================  =====================
   Figure                            Run 009              Run 011
   ================================  ===================  =====================
   Partition pins reached (slow)     about 240 ps         about 233 ps
   Top register tree (tree step)     675-817 ps, 21 lev.  297-302 ps, 9 levels
   Delay line                        none                 7 x BUFx4
   Top registers, mean (slow)        about 800 ps         477 ps
   Offset, global route (slow/fast)  not set              +97.7 / +80.3 ps
   Setup / hold, global route        n/a                  +0.4 / -15.9 ps
   Setup func slow / fast, final     -181.8 / +35.5 ps    +2.2 / +101.8 ps
   Hold func slow / fast, final      +8.4 / -3.1 ps       -19.1 / -15.4 ps
   Hold shift, capture slow, final   -87.1 ps             -19.1 ps
   Slew over the limits, final       n/a                  none
   Reset bound, worst path (slow)    -181.8 ps            +305.1 ps
   Overflow, router DRC              0, 99                0, 0
   Cells                             68,994               68,112
   ================================  ===================  =====================

Every endpoint that still fails is a sample pin register of the distributor
(``pin_data``, ``pin_valid``) at the west end, on the 65% input paths, in all
three modes. Setup on the same paths holds by 2 ps, so hold repair has no
room left there (RSZ-0064).

Lines from the tree step, the gate and the final reports::

   [INFO CTS-0901]  Latency 296.6 - 301.6 ps, skew 5.0 ps, largest slew at a register 31.2 ps, wire 12801 um
   clock.tcl: partition clocks fed by 12 buffers
   clock.tcl: partitions' registers at 591.4 ps, top's at 305.3 ps (slow), 186.1 ps to add
   clock.tcl: 7 delay buffers ahead of the register tree
   clock.tcl: slow: partitions' registers at 574.5 ps, top's at 476.8 ps, offset +97.7 ps
   clock.tcl: fast: partitions' registers at 367.6 ps, top's at 287.3 ps, offset +80.3 ps
   route gate: meq_top global route: setup WNS 0.4 ps, hold WNS -15.9 ps, overflow 0
   meq_top final func slow: setup wns 2.2 ps, tns 0.0 ps, hold wns -19.1 ps, tns -80.4 ps, cells 68112
   meq_top final func fast: setup wns 101.8 ps, tns 0.0 ps, hold wns -15.4 ps, tns -1227.0 ps, cells 68112
   PASS trunk on M6-M7: 99.0% (at least 95%)

The reset bound on the routed top at SS (one period, clock latency left
out), from the reset ports and to the partitions' reset pins::

   _39579_/A3 (AO32x1_ASAP7_75t_SL)      714.0  408.9  305.1 (MET)
   u_cluster_0/rst_n (meq_cluster)       714.0  180.7  533.3 (MET)

The lead was set from the table below (slow corner, ps), each row a run of
the top from the tree step to global route.

.. table:: Lead of the top's registers

   ==================  ==================  ===============  ===============
   Lead asked (ps)     Offset, tree step   Setup, global    Hold, global
   ==================  ==================  ===============  ===============
   0                   +4.5                +1.3             -49.1
   60                  +55.0               +0.1             -28.1
   100                 +107.8              +0.4             -15.9
   120                 +129.9              +0.2             -15.1
   ==================  ==================  ===============  ===============

With no lead, detailed routing was run once past the gate (``ROUTE_GATE=0``):
setup +4.2 ps, hold -52.6 ps, and no router violation, which showed the grid
fix before the lead was set. An abstract with real shapes near its edges was
tried as well, but the writer still closed every layer to the edges (12
rectangles, as before), so it was dropped; the pin edge was cleared by the
top's grid alone.

4 Run time
==========

``make flow THREADS=8`` from an empty build folder (grade, both levels and
the abstract) took 601 s up to the top's route gate, which stopped the top at
a hold slack of -49.1 ps with no lead. The table gives the time at which each
stage ended.

.. table:: Stages of a clean build

   ==========================================  ===========
   Stage ended                                 Time (s)
   ==========================================  ===========
   Grade                                       1
   Partition synthesis                         9
   Partition floorplan                         18
   Partition placement and its reports         73
   Partition clock tree                        121
   Partition tree reports (6 views)            139
   Partition global route and gate             292
   Partition detailed route                    335
   Partition final database and GDS            384
   Partition final reports                     429
   Partition abstract (3 views)                457
   Top synthesis                               464
   Top floorplan                               474
   Top placement and its reports               507
   Top clock tree                              558
   Top tree reports                            573
   Top global route and gate                   601
   ==========================================  ===========

A later run from the partition's tree onwards, with the settings above,
took 471 s. In it the top needed 11 s for its tree reports, 14 s for detailed
routing, 10 s for the final database, 48 s for the GDS merge and 29 s for the
final reports once the gate had passed, so a clean build that passes both
gates takes about 12 minutes on 8 threads.

5 Open
======

* Hold at the distributor's sample pin registers: -19.1 ps at SS and
  -15.4 ps at FF. Input delays count from a register near the mean, and the
  timer removes no common clock path from such a path, so the derates on the
  top's 477 ps take about 62 ps from each side of the window. Closing it
  needs less latency at the top (a faster partition tree, SLVT, or a clock
  pin nearer the partition's centre), a smaller input budget for ``smp_*``
  than the 65% of the limits, or a lead beyond the specification's 120 ps.
* The lead of 100 ps is a skew on purpose between the levels. With the
  partition's own spread the skew across the hierarchy comes near the
  specification's 120 ps. Sign-off does not judge it (the top's skew counts
  its own registers alone), and flat timing across the levels was not run.
* The top's views of the partition are functional; in the test modes
  ``scan_in`` of the partitions has no arcs, so those paths are not timed at
  the top.
* Sign-off's configurations name the placed DEF, so its slack, clocks and
  electrical groups judge the placed layouts. For the routed ones they need
  ``def`` set to each level's final DEF.
* The clock of each level was not judged by sign-off for the 30 ps limit at
  the port registers.
