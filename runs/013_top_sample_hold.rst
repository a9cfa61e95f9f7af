..
   ----------------------------------------------------------------------------
   013_top_sample_hold.rst  Sample pin registers one level up the tree
   ----------------------------------------------------------------------------

==================================================
Run 013: hold at the top's sample pin registers
==================================================

1 Cause
=======

The routed top of run 011 misses hold only at the distributor's sample pin
registers (``pin_data``, ``pin_valid``, ``pin_sos``), the capture side of the
``smp_*`` inputs. The input delay counts from a reference register near the
mean arrival, which shares only the delay line and the first three tree
levels with the capture registers, and CRPR is 0.0 on these paths. The worst
paths of the routed top are given in the table below (ps).

.. table:: Worst sample input paths, run 011, routed

   ==========================  ============  ============  ============  ============
   Figure                      Hold SS       Hold FF       Setup SS      Setup FF
   ==========================  ============  ============  ============  ============
   Endpoint                    pin_data 176  pin_data 166  pin_data 134  pin_data 187
   Reference register clock    424.0 early   256.4 early   508.6 late    304.6 late
   Capture register clock      502.0 late    301.8 late    417.9 early   252.2 early
   External delay              0             0             464           464
   Data path                   74.4          43.7          120.6         62.5
   Data path cells             5             5             6             6
   Library hold / setup        7.5           5.7           15.5          12.3
   Uncertainty                 8             8             21            21
   Slack                       -19.1         -15.4         +2.2          +101.8
   ==========================  ============  ============  ============  ============

The data paths are chains of buffers: two to four repeaters on the wire from
the west pins and one to three hold buffers (BUFx2 to BUFx6f, SLVT, LVT and
RVT). The derates (1.10 and 0.95 on cells, 1.05 and 0.95 on nets) set the
clock terms to 78 ps for hold at SS, 45 ps for hold at FF and 91 ps for setup
at SS. The binding pair is setup at SS against hold at FF. A hold buffer
costs 2.2 to 2.6 times as much late delay at SS as it gives early delay at FF
(BUFx2 RVT: 13.0 ps at FF against 33.3 ps at SS), while the tree scales by
1.66 (mean 278.5 against 462.7 ps), because a part of its delay is wire. At
SS alone every sample endpoint had a window of 11.5 to 17.6 ps (setup plus
hold slack). Counting a ps of hold at FF as 2.3 ps of setup at SS, the window
was -14.1 to +3.4 ps (median -5.5) and negative on 190 of 194 endpoints, so
no mix of hold buffers can close them. Endpoints with a long wire from the pin
(``pin_data[166]`` at 85 um) fare better than those near the pins
(``pin_data[0]`` at 39 um, window -11 ps), so placing the registers at the
pins would narrow the window further.

Hold repair at global route asked for 10 ps of margin at both corners, more
than the window holds. It reported, after inserting 442 hold buffers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-9488] 194 endpoints that miss hold take setup slack, which setup repair has to win back.
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

2 Fix tried
===========

* The 194 sample pin registers are taken off their 19 leaf buffers after the
  delay line is built. Each group gets a new leaf buffer of the old leaf's
  master at the centre of its registers, fed from the net ahead of the old
  leaf's parent, so that it skips one level. An earlier capture edge by X ps
  at SS costs 0.95 X of setup at SS and gives about 0.66 X of hold at FF,
  which is worth about 1.5 X of setup, a net gain of about 0.6 X.
* A group that comes more than 27 ps from the mean (3 ps inside the 30 ps
  limit of the port registers, for routing) tries BUFx4 and BUFx3 in turn and
  goes back to its old leaf if none is late enough.
* After the move the tree step checks that every sample register lies within
  30 ps of the mean arrival at both corners, and stops otherwise. The check
  stopped the first try of this run, in which every group skipped a level
  with the old leaf's master (-33.8 ps at SS), and it failed as it should on
  the layout of run 011 with a limit of 2 ps.
* The top's hold margin was lowered from 10 to 4 ps.

3 Results
=========

The run was judged at global route. The table compares it with run 011, both
at global route (per-endpoint windows of run 011 are taken from its routed
layout).

.. table:: Top at global route before and after

   ===================================  ==================  ==================
   Figure                               Run 011             Run 013
   ===================================  ==================  ==================
   Sample registers from the mean (SS)  -1.2 to +2.8 ps     -24.0 to +6.6 ps
   Sample registers from the mean (FF)  -1.2 to +2.7 ps     -15.1 to +7.4 ps
   Setup WNS, functional                +0.4 ps             0.0 ps
   Hold WNS, functional                 -15.9 ps            -21.8 ps
   Hold buffers inserted at repair      442                 595
   Window, median (SS setup + 2.3 FF)   -5.5 ps             +2.5 ps
   Window, worst                        -14.1 ps            -19.1 ps
   Endpoints with a negative window     190 of 194          75 of 194
   Sample endpoints failing hold SS/FF  194 / 194 (final)   85 / 163
   ===================================  ==================  ==================

Lines from the tree step and the hold repair::

   clock.tcl: 21 registers under clkbuf_leaf_60_clk moved to register_clock_advance_2 (BUFx6f_ASAP7_75t_L), worst 25.8 ps from the mean
   clock.tcl: 13 registers under clkbuf_leaf_27_clk moved to register_clock_advance_0 (BUFx4_ASAP7_75t_L), worst 14.3 ps from the mean
   clock.tcl: 194 of 194 registers of u_distributor.pin_* one level up the tree
   clock.tcl: slow: 194 registers of u_distributor.pin_* at -24.0 to +6.6 ps from the mean 480.6 ps
       final |     327 |     595 |            0 |    +0.0% | -21.774 | -1906.306 | u_distributor.pin_data\[92\]$_DFF_P_/D

The earlier edge widened the window of most endpoints, but not of the worst
ones, and the hold repair again took back what setup could not pay for. The
worst hold slack got worse by 5.9 ps, so the run is not kept. Detailed
routing, the final reports, the floorplan check and the slack check were not
run on it.

The partition's clock and route stages hash the shared clock scripts, so the
partition was rebuilt twice from its tree step (85 s tree, 71 s global route,
35 s detailed route). Its figures came out as in run 010 (tree 351.1 to
371.7 ps, gate setup 8.7 ps and hold 10.1 ps).

4 Open
======

* Every sample endpoint needs about 2.3 ps of SS setup for each ps of FF hold
  that a buffer buys. The window closes only if the clock terms shrink (less
  latency at the top, which is bound by the lead and the partitions' own
  latency), the capture edge moves more than the 30 ps limit allows, or the
  hold delay scales less from FF to SS than the cells do (wire).
* The moved groups came 14 to 26 ps from the mean, and some less than the
  limit allows, because a group takes the old leaf's master unless that
  lands too early.
* A hold repair that gives up on an endpoint it cannot close leaves it at
  its unrepaired slack, so the worst slack does not show the gain on the
  others.
