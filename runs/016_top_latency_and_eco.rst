..
   ----------------------------------------------------------------------------
   016_top_latency_and_eco.rst  Top latency, clock feed and routed repair
   ----------------------------------------------------------------------------

==========================================================
Run 016: the top's latency, clock feed and routed repair
==========================================================

1 Cause
=======

After run 011 the top missed hold only at the distributor's sample pin
registers, by 19.1 ps at SS and 15.4 ps at FF. Input delays count from a
register near the mean clock arrival, and the timer removes no common clock
path from such a path, so the derates take about 0.13 of the top's latency
(477 ps at SS) from each side of a port's window; the windows of setup at
SS against hold at FF were negative at 190 of 194 endpoints (run 013). Flat
timing across the levels, run for the first time here, also showed the skew
across the hierarchy at 136.9 ps against 120 ps, and the routed channel
between the partition columns at 12.02 um against 12 um.

2 Fix
=====

* The partitions' trees and the top's feed to their clock pins are built of
  SLVT buffers (run 015). The top's registers follow the partitions' mean
  arrival less the lead of 100 ps, so their latency fell to about 396 ps at
  SS.
* The feed's junction buffer had been placed at the centre of the two pin
  columns, inside a weight macro, and legalization moved it 37 um east, so
  the west partitions came 16 ps late. It now stands at the macros' west
  side.
* A hook after detailed routing (``flow/scripts/route_eco.tcl``) repairs the
  hold that routing moves. It reads the extracted wires back for each
  corner, gives an endpoint below 2 ps of hold one BUFx2 of the slowest
  flavour that keeps 6 ps of setup, routes the touched nets again, and then
  steps buffers on the remaining hold paths to slower flavours where setup
  keeps 3 ps. The first version timed with no wires at all, because the
  router's extraction reaches the timer only through a written and re-read
  SPEF; that was found from its log and mended.
* The top's hold margin at repair is 4 ps in place of 10 ps.
* The top's channel is planned 0.1 um under its limit, since placing a
  partition on the routing tracks moves it by up to 0.04 um.
* Flat timing links the routed netlists of both levels with their SPEF; its
  port budgets count from a register of the top's own, and the partitions'
  reset exceptions are given through each instance's rst_n pin
  (``constraints/meq_top_flat.sdc``). Without them flat timing showed
  -211.4 ps of setup and -42.9 ps of hold on the partitions' reset paths,
  which each partition's own constraints cut.

3 Results
=========

The table compares run 011 with this run. Slack is from the flow's final
reports, one corner a session; skew and flat slack from flat timing.

.. table:: Top before and after

   ===================================  ===================  =====================
   Figure                               Run 011              Run 016
   ===================================  ===================  =====================
   Top registers, mean, SS              477 ps               391 ps
   Partitions' registers, mean, SS      575 ps               487 ps
   Setup, func, SS                      +2.2 ps              +2.9 ps
   Hold, func, SS                       -19.1 ps             +17.2 ps
   Hold, func, FF                       -15.4 ps             +2.4 ps
   Flat setup, func, SS                 +6.3 ps              -0.5 ps (TNS -2.3)
   Flat hold, func, FF                  -22.2 ps             +3.7 ps
   Skew across the hierarchy, SS / FF   136.9 / 105.4 ps     118.7 / 117.4 ps
   Skew within a partition, SS          27.0 ps              26.6 ps
   Channel between the columns          12.02 um             11.92 um
   Cells                                68,112               68,267
   ===================================  ===================  =====================

Run 011's flat figures come from the build of commit ``62f99bd``, timed with
the flat-timing script of this run. Before the routed repair, on the same
layout, the sample endpoints' windows (setup at SS plus 1.9 times the hold
at FF, the best ratio a hold buffer gives) ranged from -3.2 to +19 ps, with
a median of +4.2 ps and 15 of 194 below zero. The repair's first buffers
took hold at FF from -9.7 ps to -6.8 ps, and its flavour steps to +0.4 ps,
in its own session with both corners::

   route_eco.tcl: routed: setup wns 11.9 ps, hold wns -9.7 ps
   route_eco.tcl: 191 endpoints below 2 ps of hold
   route_eco.tcl: 6 data pins over 62 ps of slew
   route_eco.tcl: 191 buffers, 871 nets routed again
   route_eco.tcl: after buffers: setup wns 5.4 ps, hold wns -6.8 ps
   route_eco.tcl: 130 flavour steps
   route_eco.tcl: after flavour steps: setup wns 3.0 ps, hold wns 0.4 ps

The final reports, one corner a session, and flat timing read::

   meq_top final func slow: setup wns 2.9 ps, tns 0.0 ps, hold wns 17.2 ps, tns 0.0 ps, cells 68267
   meq_top final func fast: setup wns 103.8 ps, tns 0.0 ps, hold wns 2.4 ps, tns 0.0 ps, cells 68267
   meq_top flat func slow: setup wns -0.5 ps, tns -2.3 ps, hold wns 19.4 ps, tns 0.0 ps, skew hierarchy 118.7 ps
   meq_top flat func fast: setup wns 101.0 ps, tns 0.0 ps, hold wns 3.7 ps, tns 0.0 ps, skew hierarchy 117.4 ps

These figures are those of a top built in an empty folder, as the landing
checks build it, and the landing checks of a clean checkout gave the same.
A top rebuilt from its floorplan over the files of earlier runs had placed
differently from the same inputs (its global placement differed from the
third step on) and missed hold at FF by 2.0 ps; the cause was not found.

Of the earlier tries in this run, a first routed repair timed with no wires
at all, since the router's extraction reaches its timer only through a
written and re-read SPEF; a second, with whole buffers and slower flavours
alone, left -9.6 ps; a margin of 4/1 ps of setup in place of 6/3 ps left
-3.8 ps in its own session but -3.6 ps of setup in flat timing.

4 Open
======

* Setup at SS in flat timing, -0.5 ps on the sample pin registers, which
  the routed repair spent down to its 3 ps margin by the flow's own timer.
  The windows there stay narrow: every fix that is left costs either the
  lead (and the skew across the hierarchy, now within 1.3 ps of its limit)
  or the partitions' own latency, whose tree still has 11 to 13 levels for
  24,325 sinks.
* A top rebuilt over the files of earlier runs placed differently from one
  built in an empty folder; the flow should be run from an empty level
  folder until the cause is known.
