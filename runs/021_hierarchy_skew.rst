..
   ----------------------------------------------------------------------------
   021_hierarchy_skew.rst  Skew across the hierarchy, the top's hold repair
   ----------------------------------------------------------------------------

=====================================================
Run 021: skew across the hierarchy and the top's hold
=====================================================

1 Cause
=======

Run 018 left the skew across the hierarchy at 120.2 ps at SS against 120 ps
in flat timing. It was read from the flat arrivals of run 018, without
derates:

.. table:: Register clock arrival by region, run 018, SS

   ============  ======  ======  ======
   Region        Least   Mean    Most
   ============  ======  ======  ======
   Top           367.1   377.0   383.9
   West pair     450.4   462.7   477.9
   East pair     460.4   472.7   487.9
   ============  ======  ======  ======

The skew is the lead (the partitions' mean less the top's), plus the
partitions' spread above their mean, plus the top's spread below its own:
91.2 + 19.6 + 9.4 ps. The part above the partitions' mean held two faults.

* The feed's junction buffer and the two branch buffers beside it had been
  placed 3 um west of the middle weight macro, in the 8 um gap between two
  macros, which their halo closes. Legalization moved all three 27 um west,
  to x 180.1 um. The east branch's first wire then ran 88.6 um and the west
  branch's 23 um, and the east pair came 10 ps after the west pair.
* The top's register delay came in whole BUFx4 buffers of about 25 ps at
  SS, so the lead could land anywhere within 12.8 ps of its aim of 100 ps;
  it landed at 93.8 ps at the tree step.

2 Fix
=====

The partition feed and the register delay are now built by the top's own
hook after the tree (``flow/meq_top/cts_post.tcl`` and
``flow/meq_top/clock_feed.tcl``). The partition keeps the common hook, so
its stamps, layout and sign-off are those of run 018.

* The junction stands 6 um west of the macros' merged keep-out (x 179.5 um),
  where legalization leaves it.
* Each branch is built in four shapes: with or without a buffer at the
  junction, and with the fewest repeaters that keep each wire within 75 um
  or one more. The timer measures all 16 pairs at the slow corner on the
  placement's wire estimate and keeps the pair with the latest pin earliest,
  then the narrowest spread among those within 0.5 ps of it.
* The register delay adds whole BUFx4 buffers until they reach the need.
  Then the last one, and, with it left out, the one before it, each take
  every size and flavour of a list of nine (BUFx2, BUFx3 and BUFx4 in three
  flavours), and the total nearest the need wins.
* The lead is 93 ps.

.. table:: Feed shapes at the slow corner (tree step, placement estimate)

   ====================  ====================  ===================
   West: junction        East: junction        Pins, ps
   buffer, repeaters     buffer, repeaters
   ====================  ====================  ===================
   no, 0                 no, 2                 164.9 to 209.6
   no, 1                 no, 2                 179.2 to 206.4
   yes, 0                no, 2                 181.5 to 203.5
   yes, 1                no, 2                 195.5 to 203.5 (kept)
   yes, 1                yes, 2                189.8 to 219.8
   yes, 1                no, 3                 189.8 to 219.4
   ====================  ====================  ===================

Six of the 16 pairs are shown. A buffer at the junction on the east branch,
or a third east repeater, made the east pair 16 ps later. The
east pair can't come earlier than about 203.5 ps, since its wire from the
port is 78 um longer, so the west pair is held back to within 8 ps of it.

With the lead reached within a ps or two, the top's registers follow it, so
the lead was set from the skew it gives: 89 ps (run 021a) gave 110.4 ps of
skew but put the top's registers 8.3 ps later than run 018 and missed hold
at FF by 0.1 ps at the sample pins; 93 ps (run 021b) gave 114.4 ps. The
delay then came to four buffers, the last a BUFx2 of the R flavour, 103.5 ps
of the 104.9 ps needed.

The sample pins' registers sit in a window of about 4 ps between setup at
SS and hold at FF. Run 021b missed hold at FF by 0.4 ps in the flow, and a
run of the sign-off's slack check on run 021d missed by 0.045 ps at
``u_distributor.pin_data[37]``. The top's own hook after routing
(``flow/meq_top/route_eco.tcl``) runs the common hold repair and then:

* steps the capture flop of each endpoint still short of 2 ps of hold to the
  flavour that gives it the most hold, where it keeps 4 ps of setup and its
  outputs keep their margins: an SLVT scan flop gave 0.4 to 1.0 ps more hold
  and 2.9 to 3.6 ps more setup at the sample pins, for its shorter hold and
  setup times (18 flops);
* steps the buffers on those paths to slower flavours again, down to a setup
  margin of 3 ps in place of 4 (4 steps).

A second round of whole buffers was tried between the two (run 021d) and
found no endpoint whose setup paid for one; it was taken out.

3 Results
=========

Flow figures are from the final stage's reports (one corner a session);
flat figures from ``make flat-timing``.

.. table:: The top before and after

   =================================  ===========  ===========  ===========  ===========
   Figure                             Run 018      021a         021b         021e
   =================================  ===========  ===========  ===========  ===========
   Lead aimed at / reached (tree)     100 / 93.8   89 / 86.9    93 / 91.3    93 / 91.3
   Top registers, mean (tree, SS)     392.8 ps     401.1 ps     396.7 ps     396.7 ps
   Flow setup, func, SS               --           +5.1 ps      +3.8 ps      +3.7 ps
   Flow hold, func, FF                --           -0.1 ps      -0.4 ps      +0.7 ps
   Flat setup, func, SS               +4.3 ps      +5.1 ps      +3.8 ps      +3.7 ps
   Flat hold, func, FF                +0.7 ps      -0.1 ps      -0.4 ps      +0.7 ps
   Skew across the hierarchy, SS      120.2 ps     110.4 ps     114.4 ps     114.4 ps
   Skew across the hierarchy, FF      114.3 ps     110.1 ps     112.4 ps     112.4 ps
   East pair less west pair, SS       10.0 ps      5.7 ps       6.1 ps       6.1 ps
   Cells                              67,337       67,275       67,421       67,421
   =================================  ===========  ===========  ===========  ===========

Run 021c was run 021b with the flop flavour steps (flow and flat hold +0.1
ps, setup +4.2 ps); 021d added the second round of buffers, which inserted
none, and the sign-off's slack check read its hold at -0.045 ps.

Flat arrivals of run 021e, without derates:

.. table:: Register clock arrival by region, run 021e, SS

   ============  ======  ======
   Region        Least   Most
   ============  ======  ======
   Top           371.3   388.7
   West pair     452.8   479.7
   East pair     458.8   485.8
   ============  ======  ======

4 Release 1.0
=============

The release runs were made on a clean checkout of commit ``c244b10`` with
the build folder of run 021. ``make flow`` reran no stage there, and the
steps of ``make signoff`` ran one at a time: the partition's sign-off under
the release bars, the top's, and the own checks (flat timing, the hierarchy
check, the targets check, the reset and scan simulations and the slack check
against the empty pending list). A first release run of the partition,
started beside a slack check of the top, was stopped by the kernel for want
of memory after 12 checks and was run again alone.

4.1 Partition
-------------

``signoff run signoff/meq_cluster.toml --release``: SIGNOFF PASS, 29 checks
passed, 5 not applicable (4,705 s). Its figures equal run 018's, since the
partition's layout did not change: setup SS +16.7 ps, hold FF +9.6 ps, drop
0.37% (2.56 mV), latency 300.6 ps, skew 25.9 ps. Lines of its log::

   PASS  lvs          7 of 7 items passed, 1399 s
   PASS  gatesim      18 of 18 items passed, 2435 s
   PASS  slack        60 of 60 items passed, 2633 s
   PASS  drc          3 of 3 items passed, 2930 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 92419 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 3306 s
   PASS  ir           2 of 2 items passed, 3639 s
   PASS  routing      6 of 6 items passed, 4095 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meq_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4.2 Top
-------

``signoff run signoff/meq_top.toml --release``: SIGNOFF PASS, 30 checks
passed, 4 not applicable (4,788 s). Setup at SS +4.4 ps, hold at FF +0.2 ps
(run 018: +2.7 and +0.1), TT hold +4.0 ps; drop 1.14% VDD (7.97 mV), 1.38%
VSS (9.69 mV); latency 380.0 ps at SS (376.6), skew at the top's registers
16.6 ps, port skew 9.1 ps; 67,421 cells; 568,920 um of wire; power 708.6
mW. Its ``levels`` check found the partition's release run passed on this
GDS and RTL, and ``record`` held every figure within 2% of
``runs/signoff.csv``. A slack check with ``--record`` then renewed the top's
two slack figures there (setup 0.004385 ns, hold 0.000196 ns). Lines of its
log::

   PASS  slack        60 of 60 items passed, 327 s
   PASS  gatesim      18 of 18 items passed, 494 s
   PASS  clocks       24 of 24 items passed, 1447 s
   PASS  rtl          7 of 7 items passed, 1675 s
   PASS  routing      6 of 6 items passed, 1824 s
   PASS  ir           2 of 2 items passed, 1951 s
           note: static, with ideal supplies: VDD at the 1260 points of power.sources; VSS at the 1040 points of power.sources
   PASS  lvs          7 of 7 items passed, 2245 s
   PASS  drc          3 of 3 items passed, 4788 s
           note: the deck ran on 616 of the die's 3080 windows; --seed draws others
           note: 465055 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS meq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst hold path at FF, from its report (times in ns; the launch clock is
the reference register's, as the port budgets count)::

   Startpoint: smp_data[17] (input port clocked by clk)
   Endpoint: u_distributor.pin_data[17]$_DFF_P_
     0.2069 ^ u_normalizer.operand_inverse[12]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     0.2069 v input external delay
     0.2239 v rebuffer28036/Y (BUFx4_ASAP7_75t_L)
     0.2370 v hold38666/Y (BUFx2_ASAP7_75t_R)
     0.2484 v hold38667/Y (BUFx2_ASAP7_75t_R)
     0.2600 v eco_hold42558/Y (BUFx2_ASAP7_75t_R)
     0.2600 v u_distributor.pin_data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
     0.2467 ^ u_distributor.pin_data[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.2547   clock uncertainty
     0.2598   library hold time
     0.0002   slack (MET)

4.3 Own checks
--------------

Flat timing (``make flat-timing``, ``make hierarchy-check``)::

   meq_top flat func slow: setup wns 3.7 ps, tns 0.0 ps, hold wns 11.6 ps, tns 0.0 ps, skew hierarchy 114.4 ps, skew partition 26.6 ps (u_cluster_2)
   meq_top flat func fast: setup wns 104.3 ps, tns 0.0 ps, hold wns 0.7 ps, tns 0.0 ps, skew hierarchy 112.4 ps, skew partition 18.8 ps (u_cluster_1)
   skew_hierarchy_slow                  skew ps     114.4   <= 120  met  (func)
   skew_hierarchy_fast                  skew ps     112.4   <= 120  met  (func)

The targets check gives the SLVT share at 24.0% in the partition and 18.2%
at the top, and the top's 12 channels at 1.07 to 11.92 um. The reset
simulation ends ``RESET PASS``, the scan simulation ``SCAN PASS`` through 16
chains of the partition and 70 of the top, and the slack check against the
empty pending list exits 0.

4.4 Hand-off
------------

``make handoff release-reports port-comparison RELEASE_RUN=021`` at commit
``73aab86``, in an emptied folder, listed 53 files in the manifest: for each
level its GDS, LEF abstract, netlist, one SPEF (the kit's extraction has one
set of RC rules for the slow and the fast corner), Liberty at the slow,
typical and fast corners and the SDC of each of its three modes, which is 10
views a level; 13 reports of the partition and 14 of the top (setup and hold
of each mode and corner, trunk layers, and the top's port comparison); and 6
flat timing reports. The top's view is within 4.2 ps of its layout at every
port group with the grade's derates; its clock-to-output arcs, timed alone,
are up to 68.4 ps early (register port, SS).

5 Open
======

* The shared hook ``flow/scripts/cts_post.tcl`` and ``flow/scripts/clock.tcl``
  still hold the top's earlier feed and delay procedures, which the top no
  longer calls. Both files are in the partition's stamps, so they are left
  until the partition's tree is built again.
* The feed shapes are judged on the placement's wire estimate, which put
  the pins within 8 ps of each other; routed, the east pair's registers come
  6.1 ps after the west pair's (flat, SS).
