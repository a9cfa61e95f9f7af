..
   ----------------------------------------------------------------------------
   020_reproducible_builds.rst  Incremental and empty-folder builds alike
   ----------------------------------------------------------------------------

==============================================
Run 020: incremental and empty-folder builds
==============================================

1 Cause
=======

The top's layout stages read the partition's timing views
(``meq_cluster_slow.lib`` and ``meq_cluster_fast.lib`` from the abstract)
from the floorplan on, and global placement is timing-driven. The
floorplan's stamp covered only the abstract's LEF, and the placement stamp
covered neither. The views were first hashed in the clock tree's stamp. A
partition rebuilt with a new clock tree keeps its outline and pins, so its
LEF stays the same while its timing views change. The top then reran from the
clock tree on and kept a placement made against the old views. A top built
in an empty folder is placed against the new ones.

No file left by an earlier run changed a result in these tests. The top was
built at placement density 0.60 and then rebuilt at 0.55 over its files, and
every stage matched the empty build, down to the database checksums in the
stage logs.

The fault was reproduced with a partition slow view whose clock-to-output
arcs were 25 ps later. The incremental rebuild reran only the clock tree and
later stages::

   stamp: cts.stamp changed
   stamp: grt.stamp changed
   stamp: route.stamp changed
   stamp: final.stamp changed

Against an empty build from the same inputs, the floorplan and the first two
placement steps matched, and global placement differed from the third step
on, as in run 016::

   3_1_place_gp_skip_io   c1f781ed51df20f38a1c   c1f781ed51df20f38a1c
   3_2_place_iop          ec16e84375b2cd246766   ec16e84375b2cd246766
   3_3_place_gp           761125890c2949173c4c   b4722ea50218c76a7849

   incremental: Timing-driven iteration at 173, worst slack -21.2 ps, final HPWL 540981.23 um
   empty:       Timing-driven iteration at 207, worst slack  -9.8 ps, final HPWL 538905.40 um

The stale placement missed hold at FF after the routed repair::

   incremental: meq_top final func fast: setup wns 106.9 ps, hold wns -2.8 ps, tns -10.8 ps, cells 68174
   empty:       meq_top final func fast: setup wns 104.8 ps, hold wns  0.6 ps, tns   0.0 ps, cells 67838

2 Fix
=====

The top's floorplan stamp now lists the partition's slow and fast views with
the LEF (``FLOORPLAN_EXTRA_meq_top`` in the Makefile). A change of a timing
view alone therefore reruns the top from its floorplan, and the clock tree's
own list of views is dropped. The abstract rule has every view as a grouped
target, so the views can be prerequisites of the stamp. ``make def-hashes``
writes the DEF of each stage's database at both levels and its SHA-256 into
``build/LEVEL/hashes/hashes.txt``.

3 Results
=========

The table below gives the first 12 hex digits of each DEF's SHA-256. L0 is
the landed partition's slow view and L1 is the same view with 25 ps added to
its clock-to-output arcs.

.. table:: DEF hashes of the top

   ===========  ============  ============  ============  ============  ============  ============
   Stage        Empty, L0     Rebuild L0    Empty, L1     Before fix,   After fix,    After fix,
                              over 0.60                   L0 to L1      L0 to L1      L1 to L0
   ===========  ============  ============  ============  ============  ============  ============
   floorplan    5d63c19feb60  5d63c19feb60  5d63c19feb60  5d63c19feb60  5d63c19feb60  5d63c19feb60
   place        67a3a8525566  67a3a8525566  28c800d0e945  67a3a8525566  28c800d0e945  67a3a8525566
   cts          64ecd230f68e  64ecd230f68e  dcc10298bd12  8546dd93c0c5  dcc10298bd12  64ecd230f68e
   grt          40a6a3495445  40a6a3495445  466965b55886  5060f3ca5afd  466965b55886  40a6a3495445
   route        9c8dfa19a5d9  9c8dfa19a5d9  b515b67919b0  6b18092f9cbe  b515b67919b0  9c8dfa19a5d9
   final        5ef936c94744  5ef936c94744  0be3ef4479e8  321007217f02  0be3ef4479e8  5ef936c94744
   ===========  ============  ============  ============  ============  ============  ============

After the fix, the top was also rebuilt from global routing on after its
``5_1_grt.odb`` was deleted, and every stage matched the empty L0 build. A
second return from L1 to L0 matched as well. The empty L0 build matches the
landed top's floorplan, placement, clock tree and final DEF.

The partition was built once in an empty folder and then rebuilt from the
clock tree on after its ``4_cts.odb`` was deleted.

.. table:: DEF hashes of the partition

   ===========  ============  ============
   Stage        Empty         Rebuilt from
                              clock tree
   ===========  ============  ============
   floorplan    c074b7955231  c074b7955231
   place        3822fe6d8bf5  3822fe6d8bf5
   cts          891b082a9ec7  891b082a9ec7
   grt          ec4f429834c5  ec4f429834c5
   route        15d4ad24e194  15d4ad24e194
   final        15d4ad24e194  15d4ad24e194
   ===========  ============  ============

After the fix landed, its new floorplan stamp reran every stage of run 018's
top over that top's own files. The rebuild gave the same DEF at the final
stage (``b089f6da14f7``) as the layout that run 018 signed off, and the same
flow figures (setup +4.3 ps at SS, hold +0.7 ps at FF, 67,337 cells). Its GDS
differs in bytes, and was not compared by content.

4 Not tested
============

* The sequence of run 016 was not replayed, since the earlier partition
  views are gone. A slow view shifted by 25 ps stood in for them, and the
  fast view was left unchanged.
* Only DEF was compared. The GDS, the abstract views, the reports and the
  SPEF were not hashed.
* The partition had one empty build and one rebuild from the clock tree on.
  Its floorplan and placement were not rebuilt over leftovers.
* Flow variables given on the make command line, such as
  ``MEQ_PARTITION_CLOCK_LEAD``, are still outside every stamp, apart from
  ``THREADS`` and ``ROUTE_GATE``.
* Stamps list absolute paths, so a level folder copied from another checkout
  reruns every stage. The tests above kept the copied partition as it was.
* All builds ran with ``THREADS=4 ROUTE_GATE=0``.
