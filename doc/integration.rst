..
   ----------------------------------------------------------------------------
   integration.rst  Chip integration datasheet of Mayhaw-MEQ
   ----------------------------------------------------------------------------

==================================
Mayhaw-MEQ integration datasheet
==================================

Mayhaw-MEQ is delivered as one hard macro, ``meq_top``, which holds four
copies of the hardened partition ``meq_cluster`` and the top's own logic in
a strip between them. The chip places ``meq_top`` whole; the partition's
views are delivered only so that the top can be timed flat and checked
against its layout. The design runs at 714 ps (1.40 GHz) at SS, 0.63 V and
100 C, in ASAP7 with the long-life grade of the design specification,
Section 11. Ports and registers are defined in the interface specification;
this datasheet gives what the chip needs to place, clock, reset, test and
power the macro.

Figures that rest on the partition's abstract or on the SRAM macros' single
typical view are marked as estimates (est.).

1 Outline and pins
==================

1.1 Outlines
------------

Both outlines are rectangles. They are given below as width by height.

.. table:: Outlines

   ============  ====================  ==========  ==============  ===============  ==========
   Level         Die (um)              Area (um2)  Routing layers  Supply pins      Source
   ============  ====================  ==========  ==============  ===============  ==========
   meq_top       436.8 x 698.8         305,223     M1 to M7        M9 straps        run 028
   meq_cluster   211.4 x 274.9         58,093      M1 to M6        M6 straps        run 028
   ============  ====================  ==========  ==============  ===============  ==========

The top places the partitions at its corners. The north pair stands at R0
with its pins on its south edge, and the south pair is mirrored about the x
axis (MX), so its pins face north. A channel of 11.89 um (run 028) separates
the west and east columns, and a strip of about 133 um runs west to east
between the rows with the top's logic and its three weight macros. The top
routes signals on M1 to M7, and M8 and M9 carry its power mesh. Its abstract
blocks M1 to M9 over the whole outline, so the chip routes no wire across
the macro.

1.2 Pins of the top
-------------------

The top's 573 signal pins lie on three edges, counted from ``meq_top.lef``
of the hand-off. The table gives each edge's groups, their layers and the
span of their pin centres along the edge, measured from the die's lower left
corner.

.. table:: Pin map of meq_top

   ======  ==================================================  =====  ==========  ================
   Edge    Pins                                                Count  Layers      Span (um)
   ======  ==================================================  =====  ==========  ================
   West    Samples: smp_valid, smp_sos, smp_data[191:0]        194    M4, M6      y 276.1 to 347.8
   West    clk, rst_n                                          2      M4          y 348.2 to 349.4
   West    Estimates: est_valid, est_first, est_subband[7:0],  107    M4, M6      y 350.7 to 422.5
           est_data[95:0], est_ready
   East    Fused output: out_valid, out_sos, out_layer[2:0],   53     M4, M6      y 277.3 to 421.5
           out_data[47:0]
   North   Register port: reg_req, reg_write,                  75     M3, M5, M7  x 212.4 to 220.4
           reg_address[5:0], reg_write_data[31:0], reg_ack,
           reg_read_data[31:0], clk_reg, rst_reg_n
   North   Test: scan_in[69:0], scan_out[69:0], scan_en,       142    M3, M5, M7  x 214.5 to 224.3
           test_mode
   South   none                                                0      --          --
   ======  ==================================================  =====  ==========  ================

The west edge holds 303 pins, the east edge 53 and the north edge 217. The
north pins lie within 12 um of each other, at the head of the channel
between the partition columns.

1.3 Pins of the partition
-------------------------

All 437 signal pins of ``meq_cluster`` lie on its south edge on M5, with
their centres between x = 31.8 and 179.2 um, counted from
``meq_cluster.lef`` of the hand-off. The groups are listed below in order
along the edge.

.. table:: Pin map of meq_cluster

   ===========================================  =====  ================
   Pins                                         Count  Span (um)
   ===========================================  =====  ================
   rst_n, test_mode, commits (cmt_*)            11     x 35.2 to 37.3
   Estimates (est_*)                            125    x 37.5 to 62.6
   Samples (smp_*)                              203    x 62.7 to 103.6
   clk                                          1      x 105.7
   Local estimates (loc_*)                      36     x 108.1 to 139.6
   Variances (var_*)                            28     x 140.5 to 164.8
   Scan (scan_in, scan_out, scan_en)            33     x 31.8 to 179.2
   ===========================================  =====  ================

2 Clocks
========

2.1 Clock entry
---------------

``clk`` enters the top's west edge at y = 349.4 um. A line of SLVT
repeaters carries it to the middle of each partition's pin edge, ahead of the
top's own register tree, with its junction 6 um west of the weight macros'
keep-out. The west branch has a buffer at the junction and one repeater, the
east branch two repeaters, which brings the east partitions' registers
within 9.2 ps of the west ones' at SS (run 028, flat). The top's registers
are delayed until their mean comes 107 ps (the lead) ahead of the
partitions' latest register arrival at SS. ``clk_reg`` enters the north edge
at x = 218.4 um and has its own small tree in the register block.

The insertion delay from the ``clk`` port is given below at both corners.
Figures with derates are the mean of the early and late arrival at the
register clock pins from flat timing of the hand-off's layouts. The view's
figures are the clock tree paths of ``meq_top_slow.lib`` and
``meq_top_fast.lib`` at zero input slew.

.. table:: Insertion delay of clk and clk_reg

   ========================================  ==============  ==============  ==================
   Figure                                    SS              FF              Source
   ========================================  ==============  ==============  ==================
   Top's registers, mean, derated            384.0 ps        235.2 ps        run 028, flat
   Top's registers, mean                     405.1 ps        --              run 028, tree step
   Partitions' registers, mean, derated      467.8 ps        318.0 ps        run 028, flat
   Partitions' latest registers              509.8 ps        --              run 028, tree step
   Partition's own tree from its clk pin     299.6 ps        --              run 028 sign-off
   Skew across the hierarchy                 114.2 ps        106.5 ps        run 028, flat
   Skew within a partition                   26.3 ps         18.9 ps         run 028, flat
   Top view, clock tree path, min to max     341 to 478 ps   212 to 332 ps   run 028 views
   clk_reg registers, mean, derated          302.5 ps        187.6 ps        run 028, flat
   ========================================  ==============  ==============  ==================

2.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the top's own
registers, not from the edge at the ``clk`` port. The constraints name the
register nearest that mean at each corner as the reference. The chip's
logic that drives or takes these ports must therefore be clocked at that
mean arrival, which is about 384 ps after the ``clk`` port at SS and 235 ps
at FF with the grade's derates. The budgets of the functional mode are
given below.

.. table:: Port budgets, functional mode

   ==========================  =======  ===================  ===================
   Ports                       Clock    Delay outside, max   Delay outside, min
   ==========================  =======  ===================  ===================
   smp_valid, smp_sos,         clk      464 ps (65%)         0 ps
   smp_data
   est_valid, est_first,       clk      320 ps               0 ps
   est_subband, est_data
   est_ready, out_*            clk      285 ps               0 ps
   reg_* inputs and outputs    clk_reg  10,000 ps (50%)      0 ps
   ==========================  =======  ===================  ===================

In the shift and capture modes both clocks run at 10 ns and every port,
resets and scan included, has half the period outside. The sample inputs
have the narrowest window, because the timer removes no common clock path
from an input delay, so the derates take about 0.13 of the top's latency
from each side of the window (design specification, Section 8). Their
registers are SLVT scan flops for their shorter setup and hold times, and
their window is the design's thinnest margin (Section 8). The chip times the macro's view
under the grade's derates (Section 7).

3 Resets
========

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released through a two-flop synchronizer inside the level
that uses them; each partition synchronizes its own ``rst_n`` again. The
resets are listed below.

.. table:: Resets

   ===========  =======  ==================================  ==========================================
   Reset        Domain   Synchronizers                       After release
   ===========  =======  ==================================  ==========================================
   rst_n        clk      u_reset_sync, and one in each       Samples are dropped until the configuration
                         partition                           has arrived and then until smp_sos;
                                                             est_ready stays low until the configuration
                                                             has arrived
   rst_reg_n    clk_reg  u_register_port.u_reset_sync        Registers hold their reset values, which the
                                                             core takes as a configuration change
   ===========  =======  ==================================  ==========================================

At power-on both resets are asserted with both clocks running. ``rst_n``
must be held for several ``clk_reg`` cycles, so that the register domain sees
it and sends the configuration again. The testbench holds it for at least
200 ``clk`` cycles. The resets may then be released in either order, and
each may later be asserted alone without disturbing the other domain
(interface specification, Section 4). The path from each reset pin to its
synchronizer is bounded to one core period (714 ps) without clock latency,
and it has no hold or removal check, since the synchronizer covers the
release.

``rst_n`` also gates ``est_ready`` and ``out_valid`` at their pins, so both
are low while ``rst_n`` is low and ``test_mode`` is 0, with no clock edge
needed. The path from ``rst_n`` to either pin is bounded to the core period
less the output budget (429 ps), and the top's view carries it as a
combinational arc.

The core needs ``clk_reg`` only to receive its configuration and to answer
register requests. ``clk_reg`` may therefore be stopped while no request is
under way and ``STATUS[0]`` is low. After a reset of the core, its
configuration arrives once ``clk_reg`` runs.

4 Register port
===============

The register port is a four-phase request and acknowledge port in the
``clk_reg`` domain at 20 ns. The requester raises ``reg_req`` with
``reg_write``, ``reg_address`` and ``reg_write_data`` stable and holds them
until ``reg_ack`` rises. It then lowers ``reg_req``, and the design lowers
``reg_ack`` after it. ``reg_read_data`` is valid while ``reg_ack`` is high.
The registers of releases 1.1 and 1.2 are listed below; their fields are
given in the interface specification, Section 3. Releases 1.0 and 1.0.1 have the
first eight, with ``IDENTITY`` at 0x4D455101.

.. table:: Registers

   =======  ========  ====  ==========
   Address  Name      Type  Reset
   =======  ========  ====  ==========
   0x00     IDENTITY  RO    0x4D455102
   0x01     RHO       RW    0x00000100
   0x02     CARRIER   RW    0x01110111
   0x03     STATUS    RO    --
   0x04     OVERRUN   RO    0
   0x05     FRAMING   RO    0
   0x06     LINK      RO    0
   0x07     COMMITS   RO    0
   0x08     FUSION    RW    0x0000000F
   =======  ========  ====  ==========

Bits outside the fields read 0, and writes to them are not stored.

4.1 Partition enable
--------------------

``FUSION`` takes partitions out of the fusion, for instance a cluster whose
RF chain has failed. The partitions keep receiving, solving and committing
every subband, and only the fusion weights change. A new enable reaches each
subband with its next channel update, so a host that wants it to act at once
writes ``FUSION``, waits for ``STATUS[0]`` to fall and then sends a full
update of 138 subbands. With samples flowing and the link at full rate, the
update is committed within 50,000 core cycles of its first beat (interface
specification, Section 2.5).

After a reset of the register domain alone, the reset value 0xF reaches the
core ahead of the host's next write, and subbands whose weights start in
that window use every partition (interface specification, Section 4). While
a partition is to stay disabled, the host must therefore write ``FUSION``
again after every ``rst_reg_n`` and then send a full update in the same way.

5 Test
======

The top has 70 scan chains, each with its own ``scan_in`` and ``scan_out``
pin. A chain stays in one clock domain and never ends on a synchronizer's
first stage; synchronizer stages are not scanned. The chains are listed
below.

.. table:: Scan chains

   ========  =======  ======================================  ==========================  ==========
   Chains    Clock    Registers                               Flops a chain               Source
   ========  =======  ======================================  ==========================  ==========
   0 to 63   clk      Chain 16c + i is chain i of             1,522, and 1,515 in chain   run 028
                      partition c                             15 (24,345 in 16 chains)
   64 to 67  clk      The top's own                           1,601                       run 028
   68        clk      The top's own                           1,597                       run 028
   69        clk_reg  The register block                      175                         run 028
   ========  =======  ======================================  ==========================  ==========

The test controls are listed below. Both are static in the functional mode,
where they and ``scan_in`` must be held at 0.

.. table:: Test controls

   ==========  ==========================================================
   Port        Function
   ==========  ==========================================================
   scan_en     1 while the chains shift, 0 for the capture cycle
   test_mode   1 opens every clock gate and passes both resets from their
               pins around the synchronizers
   ==========  ==========================================================

Both test clocks run at 10 ns. A shift through all 70 chains end to end is
simulated on the placed netlists by ``make scan-sim``. Every flop is in a
chain except the synchronizer stages and the reset synchronizers' flops,
whose asynchronous clear no scan flop has (16 flops at the top and 2 in
each partition). The top's chains are stitched by location on its own placement,
so a tester's patterns must be generated again for release 1.2.1.

6 Power
=======

6.1 Supplies
------------

The macro has one supply domain with the rails ``VDD`` and ``VSS``. Power is
figured at the typical corner, 0.70 V and 25 C.

6.2 Current
-----------

The current on each rail is the power over 0.70 V. The figures below come
from the workload bench at sign-off and are estimates, because each SRAM
macro is counted at the design specification's figure (6 mW for each
256x128 and 4 mW for each 64x256).

.. table:: Power and current on each rail

   ===============================  ===========  =================  ==========================
   Part                             Power        Current on a rail  Source
   ===============================  ===========  =================  ==========================
   One partition                    162.6 mW     232 mA (est.)      run 028, partition
   Four partitions                  650.4 mW     929 mA (est.)      run 028, partition
   The top's own logic and macros   61.7 mW      88 mA (est.)       difference
   Whole macro                      0.712 W      1.017 A (est.)     run 028, top sign-off
   ===============================  ===========  =================  ==========================

Of a partition's 162.6 mW, 127.0 mW is drawn by its 13 SRAM macros.

6.3 Connection
--------------

The chip connects to the macro on M9 alone. The top's supply pins are its M9
straps, and it is fed at bumps placed on them. Each rail has a 16 um pad every
50 um in both directions, and the two rails are staggered by 25 um, which
gives 126 ``VDD`` bumps in 9 columns of 14 and 104 ``VSS`` bumps in 8 columns
of 13. Sign-off feeds each bump at ten points of 1.6 um along the strap under
its pad.
The bump points are written by ``scripts/bump_sources.py`` from the routed
top into ``signoff/meq_top.bumps.toml``, and they must be generated again
whenever the top's grid changes.

6.4 Grid
--------

The top's grid is listed below. It has not changed since run 018, and its
derivation is in the design specification, Section 9.

.. table:: Power grid of the top

   ======  ==========================  ==========  ==========  ==========================
   Layer   Use                         Width (um)  Pitch (um)  Note
   ======  ==========================  ==========  ==========  ==========================
   M1, M2  Rails along the rows        0.018       0.54        the strip
   M5      Straps                      0.12        5.4         the strip
   M6      Straps                      0.288       5.4         the strip
   M7      Straps                      0.544       10.8        also over the partitions,
                                                               onto their M6 pins
   M8      Mesh                        2.0         10.0        power only
   M9      Mesh and supply pins        2.0         10.0        bumps on these straps
   ======  ==========================  ==========  ==========  ==========================

The partition's own grid has M1 and M2 rails, M5 straps every 2.7 um and M6
straps every 5.4 um, which are its supply pins. Each M6 strap is written as
39 pin shapes of 5.37 um, so that a drop analysis of the top which draws a
block's current at the centre of its pin shapes spreads it along the straps.

6.5 Static drop
---------------

The specification allows 3% of static drop on each rail for the hierarchy
(design specification, Section 9). It is divided as 0.5% inside a
partition, from its M6 pins, and 2.5% from the bumps to the partitions' pins
and the top's cells. The drop in the chip's package and bumps comes on top
of these. The budget and the measured drop are compared below.

.. table:: Static drop on each rail

   ===============================  =================  =================================  ==========
   Portion                          Budget             Measured                           Source
   ===============================  =================  =================================  ==========
   Inside a partition               0.5% (3.5 mV)      0.36% (2.53 mV) (est.)             run 028
   Bumps to partition pins and      2.5% (17.5 mV)     0.96% (6.73 mV) VDD,               run 028
   top cells                                           1.12% (7.84 mV) VSS, worst in
                                                       the strip (est.)
   Hierarchy, worst partition pin   3% (21 mV)         8.9 mV (1.3%) bound (est.)         design
                                                                                          spec. 9.3
   ===============================  =================  =================================  ==========

The sign-off analysis joins a partition's pin pieces to one node, so its
figure at a partition is near the mean drop of the pins. The worst pin is
bounded in the design specification, Section 9.3.

7 Views
=======

Each level's timing view is timed under the grade's ordinary derates, which
the chip applies to every cell and net, the views included: 1.10 late and
0.95 early on cell delays, 1.05 and 0.95 on nets (design specification,
Section 11). No exception is needed for the macro. The view's setup and hold
arcs already hold the derates of the paths inside it, and the timer applies
cell derates to delay arcs only, so the grade acts on the view's
clock-to-output arcs alone, which are written without them. The top's own
sign-off times the partition's view by this rule, and the figures of
Section 7.1 are timed by it. A view timed with no derates at all gives its
outputs too early for setup and too late for hold (Section 8).

The hand-off is written by ``make handoff`` from the routed levels, with the
release run's name given as ``RELEASE_RUN``. Its manifest,
``manifest.csv``, lists every file with its level, corner or mode, size,
SHA-256, run name and the commit of the checkout. The views of each level
are listed below.

.. table:: Views of each level

   ======================  =================================================  ======================
   File                    Content                                            Corners or modes
   ======================  =================================================  ======================
   LEVEL.gds               Layout, with the SRAM macros' cells empty, since   --
                           the kit has no drawing of them
   LEVEL.lef               Abstract with occupied layers blocked              --
   LEVEL_CORNER.lib        Timing view with the tree's own latency, written   slow (SS, 0.63 V,
                           one corner a session without drivers on the        100 C), typical (TT,
                           ports; the grade's derates are in its check arcs   0.70 V, 25 C), fast
                                                                              (FF, 0.77 V, 0 C)
   LEVEL.v                 Routed netlist                                     --
   LEVEL.spef              Parasitics of the routed layout                    every corner
   LEVEL_MODE.sdc          Constraints as sign-off reads them, written out    func, shift, capture
                           on the routed layout
   ======================  =================================================  ======================

``make handoff`` fails when the partitions are not drawn inside the top's
GDS. The kit has one set of RC rules, so one SPEF serves every corner. The
SRAM macros have a single typical view, derated by 1.15 late and 0.90 early,
so every path through an SRAM is an estimate at each corner, and so is the
partition's view wherever such a path reaches its pins.

``make release-reports`` adds, under ``reports/``, the derated setup and hold
reports of each level in each mode at SS and FF, the flat timing of the top
with the partitions' netlists in each mode and corner, and the clock trunk's
wire by layer of each level. Each timing report begins with the derates, the
clock periods and uncertainty, and the parasitics that it read.

7.1 View against layout
-----------------------

``make port-comparison`` times each level's view at its ports against its
routed layout at SS and FF. Both are timed with no driver, a 10 fF load on
each output and no uncertainty, and with each port's delay outside set to 0
against the clock edge at the clock port. An input's figure is its setup or
hold constraint, and an output's figure its late or early arrival. A port
fails when its view and layout differ by more than 5 ps, or when the view
lies more than 0.5 ps on the unsafe side, which is less setup or hold, an
earlier late arrival or a later early arrival than the layout's. The
reports are ``reports/meq_cluster_port_comparison.txt`` and
``reports/meq_top_port_comparison.txt``.

The worst difference of each port group, view less layout, is given below
for both levels (run 028).

.. table:: Views against layouts, worst port of each group

   ===========  ===================  ========================  ==========  ==========
   Level        Port group           Figure                    SS (ps)     FF (ps)
   ===========  ===================  ========================  ==========  ==========
   meq_cluster  Samples in           Setup constraint          +0.1        +0.1
                Samples in           Hold constraint           -0.1        +0.1
                Estimates in         Setup constraint          -0.1        +0.1
                Estimates in         Hold constraint           +0.1        -0.1
                Commits in           Setup constraint          -0.1        +0.0
                Commits in           Hold constraint           -0.1        +0.0
                Estimate ready out   Clock to output, late     +4.4        +3.8
                Estimate ready out   Clock to output, early    -0.4        -0.1
                Local estimates out  Clock to output, late     +3.0        +3.1
                Local estimates out  Clock to output, early    -0.1        -0.2
                Variances out        Clock to output, late     +3.5        +3.4
                Variances out        Clock to output, early    -0.5        -0.3
                Scan out             Clock to output, late     +6.8        +6.0
                Scan out             Clock to output, early    -0.4        -0.2
   meq_top      Samples in           Setup constraint          -0.1        -0.1
                Samples in           Hold constraint           +0.1        +0.1
                Estimates in         Setup constraint          +0.1        -0.1
                Estimates in         Hold constraint           +0.1        -0.1
                Estimate ready out   Clock to output, late     +2.3        +2.6
                Estimate ready out   Clock to output, early    -0.2        -0.1
                Fused output         Clock to output, late     +3.7        +4.2
                Fused output         Clock to output, early    -0.7        -0.3
                Register port in     Setup constraint          +0.0        +0.1
                Register port in     Hold constraint           -0.1        +0.1
                Register port out    Clock to output, late     +5.4        +4.6
                Register port out    Clock to output, early    -0.8        -0.2
   ===========  ===================  ========================  ==========  ==========

The inputs of both views differ from their layouts by 0.1 ps at most, and
every output lies on the safe side. The outputs come a little late because
the cell derate of 1.10 also acts on the wire inside each clock-to-output
arc, which the layout derates by 1.05. The partition's functional outputs
lie within 4.4 ps of its layout and the top's estimate ready and fused
output within 4.2 ps. The arcs with the most wire pass the tolerance, on the
safe side, and the comparison fails on them, so both are listed as open:
the partition's scan outputs, with about 100 ps of net delay in the clock
tree and from the last flop of a chain to its pin, lie up to 6.8 ps late at
SS and 6.0 ps at FF, and the top's register port outputs, whose arcs hold
clk_reg's tree and the nets to the north edge, up to 5.4 ps at SS (4.6 ps
at FF). The view's writer leaves the session's derates out of every
clock-to-output arc (views written with every derate at 1.0 and with a cell
derate of 1.5 have the same output arcs), so no derate set while the view is
written can share that wire out at 1.05. Nor can a view be written exactly
for both analyses, because each arc has one delay table, and the grade
derates cells and nets alike early (0.95) but apart late (1.10 and 1.05).
With this writer, only less wire in these arcs brings them within the
tolerance, and the layout was not changed for it. The partition's reset input and its test inputs have
no arc in the view, since the functional mode holds the test inputs at 0 and
the reset input is bounded inside (Section 3). An output's figure is its
clock-to-output path, so the path from the top's ``rst_n`` through the gate
on ``est_ready`` and ``out_valid`` is not compared.

8 Known limits and open items
=============================

With 8 MAC lanes the design filters 87.5 M vectors a second, which carries
one 100 MHz carrier at full rate. Two carriers need 157 M vectors a second
over a slot. The partition is 110,130 cells at 8 lanes, against an estimate
of 76,000, and 16 lanes would take it to about 135,000 (design
specification, Section 1.1).

Release 1.2.1 is signed off: both levels pass the sign-off command under its
release bars, and every own check of the specification's targets passes,
every clock pin within the 40 ps transition limit included (run 028). The
port comparison of both levels' views stands open in the project's pending
list (Section 7.1). The items below are known limits of the released
layout.

.. table:: Known limits

   ====================================  ==============================================  ==========
   Item                                  Figure                                          Source
   ====================================  ==============================================  ==========
   Sample inputs' window, top            setup +1.8 ps at SS, hold +1.89 ps at FF        run 028
   Skew across the hierarchy             114.2 ps at SS and 106.5 ps at FF against       run 028
                                         120 ps in flat timing
   Partition's scan outputs in its view  6.8 ps late at SS, 6.0 ps at FF, on the safe    run 028
                                         side, against a tolerance of 5 ps
   Top's register port outputs in its    5.4 ps late at SS, 4.6 ps at FF, on the safe    run 028
   view                                  side, against a tolerance of 5 ps
   Views timed with no derates           outputs up to 100.0 ps early (partition's scan  run 028
                                         outputs) and 91.3 ps (top's register port)
   ====================================  ==============================================  ==========

The derated reports of the hand-off read the parasitics before the
constraints, as sign-off does, so that the port budgets count from the
register that sign-off picks on the routed wires. They find the top's
functional setup at SS at +1.7 ps and hold at FF at +1.4 ps
(run 028).

The measured figures of this datasheet are those of release 1.2.1 (run
028).
