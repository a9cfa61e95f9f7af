..
   ----------------------------------------------------------------------------
   022_release_1_0_1.rst  Release 1.0.1, built and signed off by one command
   ----------------------------------------------------------------------------

========================================================
Run 022: release 1.0.1, both views against their layouts
========================================================

1 Views against layouts
=======================

Release 1.0 compared only the top's timing view with its routed layout. The
comparison (``make port-comparison``) now covers the partition too, with its
own port groups, and fails where the view lies more than 0.5 ps on the
unsafe side of the layout as well as where a port differs by more than
5 ps. On the release 1.0 layouts, every functional group of the partition
came within 3.1 ps of its layout, and every output on the safe side. Its scan
outputs did not:

.. code-block:: text

   FAIL 8 port figures differ by more than 5 ps, lie on the unsafe side or have a path on one side only:
     slow scan_out[13] clock to output, late: view 1061.1 ps, layout 1054.6 ps
     slow scan_out[15] clock to output, late: view 1141.5 ps, layout 1135.3 ps
     fast scan_out[15] clock to output, late: view 641.1 ps, layout 635.5 ps

The views are timed under the grade's derates. Their check arcs carry the
derates of the paths inside, and the timer applies the cell derate of 1.10
to the clock-to-output arcs, which the writer leaves without derates. That
derate also acts on the net delay inside each arc, which the layout derates
by 1.05, so every output of the view is late by 5% of its net delay. The
scan outputs' arcs are the longest (1.14 ns at SS): the last flop of chain
15 stands in the Gram section at the north of the partition, and its path to
the pin at the south edge runs through 16 buffers and inverters. Its layout
path at SS holds 49.1 ps of net delay in the clock tree and 52.4 ps after
the flop, and 5% of that is 5.1 ps of the path's 6.2 ps. The rest, and the
2.7 to 3.1 ps of the functional outputs, which have less wire, were not
traced further.

The cause was sought in how the view is written. Three views of the slow
corner were written from the release build's partition, with the grade's
derates, with every derate at 1.0, and with a cell derate of 1.5. All 162
clock-to-output arcs are the same in the three views to the last digit
(``est_ready``: 498.87 and 520.45 ps at the first index), while 674 of the
676 check arcs move (the setup arc of ``est_valid`` from -33.78 to -66.65
and 37.82 ps). The writer therefore leaves every session derate out of the
output arcs, and no derate set while the view is written can share out the
wire inside them at 1.05. Nor could any writer make one view exact for both
analyses, since an arc has one delay table and the grade derates cells and
nets alike early (0.95) but apart late (1.10 and 1.05). The views were not
changed, and the scan outputs stay beyond the tolerance, on the safe side.
The miss is listed in ``signoff/pending`` as
``port_comparison_meq_cluster``, and the comparison passes a listed level as
open and fails one whose row has nothing under it.

2 Loose ends
============

The top's earlier partition feed and register delay procedures were taken out
of ``flow/scripts/clock.tcl`` and ``flow/scripts/cts_post.tcl``, which are in
the partition's stamps. The release build below reran every stage of both
levels from an empty folder. ``make def-hashes`` gave the same DEF at every
stage as the release 1.0 build (run 021), so the partition's layout did not
move:

.. table:: DEF hashes, runs 021 and 022 alike

   ===========  ============  ================
   Stage        meq_cluster   meq_top
   ===========  ============  ================
   2_floorplan  c074b795...   36ad88aa...
   3_place      3822fe6d...   b117d532...
   4_cts        891b082a...   f4f649bb...
   5_1_grt      ec4f4298...   7656e262...
   5_route      15d4ad24...   2694aace...
   6_final      301130a6...   ffdc06ab...
   ===========  ============  ================

Pictures of both routed levels by unit, with the supply nets hidden, are made
by ``make unit-pictures`` and shown in the design specification's floorplan
section.

3 Release run
=============

The release was built by one command from a clean checkout of commit
``639d5eb`` with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release RELEASE_RUN=022 THREADS=8 ROUTE_GATE=0

It ran for 1 h 56 min: 13 minutes of flow for both levels, 54 of the
partition's sign-off, 44 of the top's, and 5 of own checks and hand-off.
Both levels passed, and every own check of the specification's targets
passed. The command ended with exit status 2, from the port comparison alone
(Section 1). The checkout was not next to the locked limits, so both
sign-off runs marked ``lock`` not applicable; ``signoff lock`` and ``--only
lock`` at both levels, run afterwards from the project's own checkout on the
same commit's limits, passed.

3.1 Partition
-------------

``signoff run signoff/meq_cluster.toml --release``: SIGNOFF PASS, 28 checks
passed, 6 not applicable (3,204 s). Every figure equals run 021's: setup SS
+16.7 ps, hold FF +9.6 ps, drop 0.37% (2.56 mV), latency 300.6 ps. Lines of
its log::

   PASS  lvs          7 of 7 items passed, 893 s
   PASS  slack        60 of 60 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 1982 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 92419 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2871 s
   PASS  clocks       15 of 15 items passed, 3203 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meq_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

3.2 Top
-------

``signoff run signoff/meq_top.toml --release``: SIGNOFF PASS, 29 checks
passed, 5 not applicable (2,594 s). Every figure equals run 021's: setup SS
+4.4 ps, hold FF +0.2 ps, TT hold +4.0 ps, drop 1.38% (9.69 mV), latency
380.0 ps, skew 16.6 ps, port skew 9.1 ps, 67,421 cells, 708.6 mW. No figure
moved, so ``runs/signoff.csv`` was not renewed. Lines of its log::

   PASS  slack        60 of 60 items passed, 217 s
   PASS  clocks       24 of 24 items passed, 785 s
   PASS  ir           2 of 2 items passed, 1250 s
           note: static, with ideal supplies: VDD at the 1260 points of power.sources; VSS at the 1040 points of power.sources
   PASS  lvs          7 of 7 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 2594 s
           note: the deck ran on 616 of the die's 3080 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

3.3 Own checks and hand-off
---------------------------

Lines of the own checks::

   meq_top flat func slow: setup wns 3.7 ps, tns 0.0 ps, hold wns 11.6 ps, tns 0.0 ps, skew hierarchy 114.4 ps, skew partition 26.6 ps (u_cluster_2), registers 105476, macros 55
   meq_top flat func fast: setup wns 104.3 ps, tns 0.0 ps, hold wns 0.7 ps, tns 0.0 ps, skew hierarchy 112.4 ps, skew partition 18.8 ps (u_cluster_1), registers 105476, macros 55
   ok   meq_cluster: SLVT share 24.0% of 201400 logic instances (at most 25%); 23.9% of all 290260 instances with 88860 fill, decap and tap
   ok   meq_top: SLVT share 18.2% of 67421 logic instances (at most 25%); 14.9% of all 279957 instances with 212536 fill, decap and tap
   ok   meq_top: 12 channels 1.07 to 11.92 um wide, 0 over 12 um
   RESET PASS  no control output unknown after reset
   SCAN PASS  16 chains, 1617 cycles
   SCAN PASS  70 chains, 1695 cycles
   final_hold_meq_top_func_fast                  hold ps        0.7  met

The hierarchy check met all 16 of its rows, and the slack check against the
empty pending list met all 32. The hand-off's manifest lists 54 files of
run 022 at ``639d5eb``: the 53 of release 1.0 and the partition's port
comparison. The top's comparison passes and the partition's fails on its
scan outputs::

   PASS every port figure of the view within 5 ps of the layout
   FAIL 8 port figures differ by more than 5 ps, lie on the unsafe side or have a path on one side only:
     slow scan_out[15] clock to output, late: view 1141.5 ps, layout 1135.3 ps

After the run, commit ``192f3c0`` listed the miss in ``signoff/pending`` and
let the comparison read that list. ``make port-comparison`` on the same build
then gave the same tables and exit status 0::

   FAIL 8 port figures differ by more than 5 ps, lie on the unsafe side or have a path on one side only:
   OPEN the misses above are listed in the pending file as port_comparison_meq_cluster
   PASS every port figure of the view within 5 ps of the layout

.. table:: Release 1.0 against release 1.0.1

   ======================================  ================  ================
   Figure                                  Run 021           Run 022
   ======================================  ================  ================
   Build                                   steps one by one  one command
   Partition sign-off, release             PASS, 29 checks   PASS, 28 checks
                                                             (lock N/A)
   Top sign-off, release                   PASS, 30 checks   PASS, 29 checks
                                                             (lock N/A)
   Setup SS, partition / top (sign-off)    +16.7 / +4.4 ps   +16.7 / +4.4 ps
   Hold FF, partition / top (sign-off)     +9.6 / +0.2 ps    +9.6 / +0.2 ps
   Flat setup SS / hold FF                 +3.7 / +0.7 ps    +3.7 / +0.7 ps
   Skew across the hierarchy, SS / FF      114.4 / 112.4 ps  114.4 / 112.4 ps
   Partition view against its layout       not compared      within 3.1 ps,
                                                             scan outputs 6.5
   Top view against its layout             within 4.2 ps     within 4.2 ps
   Hand-off files                          53                54
   ======================================  ================  ================

4 Open
======

* The partition's scan outputs in its view are 6.5 ps late at SS and 5.7 ps
  at FF against its layout, on the safe side, beyond the comparison's 5 ps,
  and stand in ``signoff/pending``. Chains that end nearer their pins would
  bring them within it. That changes the partition's placement, so the
  layout was not changed for it.
* Timed with no derates, the views' outputs come up to 97.6 ps early (the
  partition's scan outputs at SS) and 68.4 ps (the top's register port).
* The top's sample inputs keep a window of about 4 ps (setup +4.4 ps at SS,
  hold +0.2 ps at FF at sign-off).
