..
   ----------------------------------------------------------------------------
   023_release_1_1.rst  Release 1.1, partition enable by an ECO on the routed top
   ----------------------------------------------------------------------------

===========================================================
Run 023: release 1.1, partition enable by an ECO on the top
===========================================================

1 Cause
=======

A radio unit that loses the RF chain of one 16-antenna cluster must keep
running on the other three. Release 1.0.1 fuses the local estimates of all
four partitions (design specification, Section 3.8), so a cluster without
signal still weighs into every output. Release 1.1 adds the ``FUSION``
register at 0x08 (reset 0x0000000F): partition ``c`` takes part in the
fusion while bit ``c`` is set, and a disabled partition's inverse variance
is taken as 0. ``IDENTITY`` reads 0x4D455102. A write sends the whole
configuration through the existing handshake, and the normalizer's engine
takes the enable once per subband at its start and uses it in both passes.
The partitions keep solving, reporting and committing every subband, so the
commit protocol and the partition are unchanged.

Release 1.0.1 is frozen. The change is made by the specification's ECO
process: ``rtl/``, ``tb/`` and ``constraints/`` stay as they are and are in
the lock, every change to RTL, model, bench and test cases is a patch in
``eco/``, and the layout change is a script on the routed top database that
``make`` builds from the frozen scripts.

2 The patch
===========

.. table:: Size of the patch

   ===================  =====  ========  ==========================================
   Patch                Added  Removed   Files
   ===================  =====  ========  ==========================================
   ``eco/rtl.patch``    43     10        package, configuration crossing,
                                         normalizer, register port, top
   ``eco/bench.patch``  10303  105       bench, checker, package, model and its
                                         tests, test-case generator and its
                                         vectors, design description
   ===================  =====  ========  ==========================================

Most of the bench patch is generated test vectors (``tests/cases``, with
their generator). ``eco/changed_registers.txt`` names the registers whose
next state the patch changes or adds: bits 3 to 0 of the read data, the
configuration send, ``FUSION`` with its held and core copies, the engine's
enable and the inverse variances. They come to 50 registers: 34 changed and
16 added.

3 The ECO stages
================

Each stage saves a database (``make eco-netlist``, ``eco-place``,
``eco-route``, ``eco-final``, in ``build/meq_top_eco``) and reruns when its
inputs' content changes.

.. table:: Stages and their figures (run 023)

   ============  ===============================================================
   Stage         Result
   ============  ===============================================================
   Synthesis     Patched top: 35,484 cells, 8,192 flops (16 more than release
                 1.0.1)
   Netlist       The 50 registers' fan-in cones copied into the routed
                 database: 112 gates and 16 flops added, 110 nets of the layout
                 reused at the cones' edges, 46 gates that fed only the old
                 data pins removed. The cone check compared 8,279 register
                 inputs of the ECO netlist with the patched synthesis: 0
                 differ
   Placement     Every start cell locked; 128 new cells legalized into the
                 space of the removed gates and of fill taken out within 1 um
                 of them (longest move 7.39 um); slew repair on the new nets
                 added 56 buffers; fill: 1,234 cells removed, 1,310 placed
                 back. The stage fails if a start cell moved
   Route         447 nets routed (320 changed nets and 127 held nets whose
                 wires covered a new cell's pin, 2 clock leaves among them),
                 with every other net fixed as special wiring: 8 leaf nets of
                 the top's register tree rerouted in all, no trunk and no
                 partition feed. 0 router violations; 69,633 held nets
                 identical to the start, wire for wire
   Final         Supplies joined, database, DEF, netlist and parasitics, GDS
                 with the partitions' own
   ============  ===============================================================

The 16 added flops hang on leaf buffers of the top's own register tree.
They are in no scan chain: stitching them would change two frozen chains
(``doc/integration.rst``, Section 5). The scan simulation passes through
all 70 chains of the ECO top.

Equivalence: the ECO's routed netlist against the patched RTL, ``make
equivalence-meq_top_eco``: ``EQUIVALENT`` in 19 s in the release run. The
patched top synthesized again there is the same netlist as the ECO's
synthesis, byte for byte.

4 Release run
=============

The release was built by one command from a clean checkout of commit
``67b068a`` with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release RELEASE_RUN=023 THREADS=8 ROUTE_GATE=0

It ran for 3 h 18 min (11,890 s) and ended with exit status 0. The landing
checks (``make check``) ran on the same machine in another build folder for
the first 1 h 54 min of it, so its stages took longer than run 022's. Both
configurations passed, and every own check passed. Neither sign-off run
was in the project's own checkout, so ``lock`` was not applicable in both;
``signoff lock`` run afterwards from the project's checkout on the same
commit passed.

Two earlier attempts at the same command did not complete. The first, on
commit ``c890491``, passed the partition and failed the ECO top's ``grid``
and ``ir`` checks only: the ECO's final stage joined the supplies after a
round trip through DEF that had dropped the grid's connection rules, so
new cells' supply pins were on no net. Commit ``67b068a`` gives the rules
again before joining and makes the stage fail on any supply pin on no net.
The second attempt, on ``67b068a``, was cut off by a shutdown of the build
machine during the ECO top's sign-off.

4.1 Partition
-------------

``signoff run signoff/meq_cluster.toml --release``: SIGNOFF PASS, 28 checks
passed, 6 not applicable (4,500 s, longer than run 022's 3,204 s since the
landing checks ran on the same machine at the time). The partition's layout
is that of run 022, and every figure equals run 022's: setup SS +16.7 ps,
hold FF +9.6 ps, drop 0.37% (2.56 mV), latency 300.6 ps, 201,400 cells,
161.8 mW. Lines of its log::

   PASS  lvs          7 of 7 items passed, 1794 s
   PASS  slack        60 of 60 items passed, 1923 s
   PASS  drc          3 of 3 items passed, 3098 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 92419 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  clocks       15 of 15 items passed, 4368 s
   PASS  ir           2 of 2 items passed, 4500 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meq_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4.2 ECO top
-----------

``signoff run signoff/meq_top_eco.toml --release``: SIGNOFF PASS, 30 checks
passed, 4 not applicable (4,963 s). The ECO's netlist, layout and GDS are
signed off with the frozen partitions' views and GDS. Lines of its log::

   PASS  structure    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  bench        16 of 16 items passed, 318 s
   PASS  slack        60 of 60 items passed, 382 s
   PASS  crossings    11 of 11 items passed, 474 s
   PASS  frozen       11 of 11 items passed, 492 s
           note: clock_tree: frozen.except allows 16 changes
           note: placement: frozen.except allows 46 changes
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  clocks       24 of 24 items passed, 1619 s
   PASS  power        4 of 4 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 2268 s
           note: survivor 30 (all): ../build/eco/source/rtl/cluster/meq_solver_mac.sv:207: ...
           note: survivor 101 (control): ../build/eco/source/rtl/top/meq_estimate_router.sv:170: ...
           note: survivor 108 (control): ../build/eco/source/rtl/cluster/meq_inverse.sv:262: ...
   PASS  lvs          7 of 7 items passed, 2518 s
           note: traced to their pins, and not checked inside: meq_cluster
   PASS  ir           2 of 2 items passed, 2629 s
   PASS  drc          3 of 3 items passed, 4963 s
           note: the deck ran on 616 of the die's 3080 windows; --seed draws others
           note: 465846 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS meq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The three surviving mutants of this draw are the three listed and explained
in the bench's documentation (Section 8 of ``tb/README.rst``, the same in
the patched copy); none lies in a patched unit. The figures equal those
written into ``runs/signoff.csv`` with ``--record`` at commit ``7b2c4ed``,
which the ``record`` check compared, so the file was not renewed again.

4.3 Frozen table and size of the ECO
------------------------------------

The ``frozen`` check compares the ECO top with the routed top of the same
build, which the frozen scripts rebuilt to the DEF of run 022 (Section 6).
It held ports, pins, pin order, the outline, the clock tree and the
placement, and the layers V7 to M9, with the exceptions of the
configuration: the 16 added flops on the top's register tree and the 46
removed gates. The figures the ECO reached, against the configuration's
goals:

.. table:: Size of the ECO (run 023)

   ==============  =======  ====  ===========================================
   Figure          Reached  Goal  Content
   ==============  =======  ====  ===========================================
   cells_added     184      400   16 flops, 112 gates of the copied cones, 56
                                  slew buffers
   cells_removed   46       400   gates that fed only the old data pins
   cells_resized   0        40
   cells_moved     0        0
   nets_rerouted   474      --    nets whose wiring differs from the start
   ==============  =======  ====  ===========================================

Fill and decap are not counted by the placement item: 1,234 fill and decap
cells were taken out within 1 um of the new cells and 1,310 put back, and
the top has 67,559 logic cells against 67,421 (67,421 + 184 - 46).

4.4 Own checks and hand-off
---------------------------

The ECO's own checks (``make eco-checks``) read the ECO top with the
frozen partitions' netlists and parasitics::

   meq_top flat func slow: setup wns 6.6 ps, tns 0.0 ps, hold wns 10.8 ps, tns 0.0 ps, skew hierarchy 117.0 ps, skew partition 26.6 ps (u_cluster_2), registers 105492, macros 55
   meq_top flat func fast: setup wns 106.5 ps, tns 0.0 ps, hold wns 1.4 ps, tns 0.0 ps, skew hierarchy 113.5 ps, skew partition 18.8 ps (u_cluster_2), registers 105492, macros 55
   skew_hierarchy_slow                  skew ps     117.0   <= 120  met  (func)
   skew_hierarchy_fast                  skew ps     113.5   <= 120  met  (func)
   ok   meq_top: SLVT share 18.2% of 67559 logic instances (at most 25%); 14.9% of all 280171 instances with 212612 fill, decap and tap
   ok   meq_top: 12 channels 1.07 to 11.92 um wide, 0 over 12 um
   PASS trunk on M5-M6: 99.4% (at least 95%)
   PASS trunk on M6-M7: 99.1% (at least 95%)
   RESET PASS  no control output unknown after reset
   SCAN PASS  16 chains, 1617 cycles
   SCAN PASS  70 chains, 1695 cycles
   meq_top      EQUIVALENT         exit 0     19 s

The hierarchy check met all 16 of its rows in every mode at SS and FF. The
reset simulation ran the patched RTL with the patched reset bench; the
scan simulations ran the routed partition and the ECO top's routed netlist
through every chain.

The hand-off (``build/handoff/manifest.csv``) lists 54 files of run 023 at
``67b068a``; the top's GDS, LEF, Liberty of each corner, netlist, SPEF and
SDC of each mode are the ECO top's (its GDS has the same SHA-256 as
``build/meq_top_eco/final/meq_top.gds``). The port comparison of the ECO
top's view passes, every port within 3.5 ps of the layout (the register
read data at SS, late)::

   PASS every port figure of the view within 5 ps of the layout
   FAIL 8 port figures differ by more than 5 ps, lie on the unsafe side or have a path on one side only:
     slow scan_out[13] clock to output, late: view 1061.1 ps, layout 1054.6 ps
   OPEN the misses above are listed in the pending file as port_comparison_meq_cluster

The partition's view is that of release 1.0.1, and its scan outputs stay
late on the safe side, as listed (run 022).

5 Before and after
==================

.. table:: The top, release 1.0.1 (run 022) against release 1.1 (run 023)

   ======================================  ================  ================
   Figure                                  Run 022           Run 023
   ======================================  ================  ================
   Top sign-off, release                   PASS, 29 checks   PASS, 30 checks
                                           (lock N/A)        (lock N/A)
   Setup SS, func (sign-off)               +4.4 ps           +4.3 ps
   Hold FF, func (sign-off)                +0.2 ps           +0.3 ps
   Hold TT, func (sign-off)                +4.0 ps           +3.8 ps
   Flat setup SS / hold FF                 +3.7 / +0.7 ps    +6.6 / +1.4 ps
   Skew across the hierarchy, SS / FF      114.4 / 112.4 ps  117.0 / 113.5 ps
   Clock latency, skew, port skew          380.0, 16.6,      380.1, 17.4,
                                           9.1 ps            9.2 ps
   Static drop                             1.38% (9.69 mV)   1.38% (9.68 mV)
   Logic cells                             67,421            67,559
   Synthesized cells                       35,433            35,484
   Cell area (sign-off)                    8,731.7 um2       8,749.7 um2
   Wire length (sign-off)                  568,952 um        571,029 um
   Timed endpoints (sign-off)              54,683            54,731
   Power                                   708.6 mW          707.5 mW
   Router violations                       0                 0
   Top view against its layout             within 4.2 ps     within 3.5 ps
   Hand-off files                          54                54
   ======================================  ================  ================

Run 023 also gave hold +11.3 ps at SS and setup +104.6 ps at FF; run 022's
record has no such figures. Run 023's power is the workload with partition 2
out of the fusion, and counts each partition at its own sign-off's 161.8 mW.
The flat figures of run 023 come from parasitics extracted from the ECO
top's DEF; release 1.0.1's top, extracted from its DEF in the same way, gave
117.0 ps and 113.5 ps of skew across the hierarchy and +6.9 ps of flat setup
at SS and +1.4 ps of hold at FF. The change in the skew from 114.4 ps
therefore comes from the extraction source (the router's database against
its DEF), not from the ECO, whose new cells hang only on leaves of the top's
register tree.

6 Frozen DEF
============

``make def-hashes`` ran in the release build after the ECO, from the
databases that the frozen scripts rebuilt in the empty folder. Every stage
of both levels gave the same DEF as run 022:

.. table:: DEF hashes, runs 022 and 023 alike

   ===========  ============  ============
   Stage        meq_cluster   meq_top
   ===========  ============  ============
   2_floorplan  c074b7955231  36ad88aac56c
   3_place      3822fe6d8bf5  b117d532db4b
   4_cts        891b082a9ec7  f4f649bb0adc
   5_1_grt      ec4f429834c5  7656e2629719
   5_route      15d4ad24e194  2694aace8294
   6_final      301130a67ab9  ffdc06ab5ac9
   ===========  ============  ============

Run 022's record gave the partition's 5_1_grt hash as ``ec4f4291``; runs
020 and 023 give ``ec4f429834c5``, which the record now shows.

7 Bench with one partition disabled
===================================

The ``workload_disabled`` run streams the sustained workload with ``FUSION``
= 0xB (partition 2 out of the fusion); every vector matches the model at
0xB. Its figures equal the workload run's: 8 lanes, 16.000 cycles a vector
(16 x 8 = 128 of the 128 allowed) and a latency of 32 cycles, 16 beyond a
vector time (landing check of this run's commit, ``signoff_function_eco``).
Its activity is the power workload of the ECO's sign-off configuration.

8 Open and unchecked
====================

* The partition's scan outputs in its view stay 6.5 ps late at SS against
  its layout, on the safe side, and ``port_comparison_meq_cluster`` stays in
  ``signoff/pending`` while the partition is unchanged.
* The 16 flops that the ECO adds are in no scan chain (Section 3).
* The top's sample inputs keep a window of about 4 ps between setup at SS
  (+4.3 ps) and hold at FF (+0.3 ps at sign-off).
* The flat-timing figures depend on the database from which the parasitics
  are extracted (Section 5).
* The sign-off command's ``rtl`` check is not a full proof on the ECO top:
  140 of 26,552 compare points rest on 20,000 random cycles. The ECO netlist
  against the patched RTL is proved by the equivalence step above.
* ``drc`` ran on 616 of the top's 3,080 windows; the rest were not drawn.
* The bench's mutants are drawn afresh in each run; three survived this
  draw, each listed and explained. A second seed drawn during the ECO's
  development gave five more survivors, which were not analysed.
* The landing checks (``make check``) took 1 h 54 min at four threads while
  this run used eight, beyond the 30 minutes that CI aims at.
