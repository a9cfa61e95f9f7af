..
   ----------------------------------------------------------------------------
   019_partition_clock_tree.rst  Depth of the partition's tree, gate placement
   ----------------------------------------------------------------------------

=================================================
Run 019: depth of the partition's clock tree
=================================================

1 Cause
=======

The top's sample inputs miss setup at SS by about 2 ps, and every ps of the
partition's latency costs about 0.13 ps of their window on each side (run
016). The partition's tree of run 015 reaches its registers at 298.8 to
309.6 ps at SS through 11 to 14 cells, with a skew of 10.8 ps. Its paths were
traced from the clock port to each register on the placement of run 015,
with the tree's timing at SS (late derates included, so the figures below
lie about 9% over the tree step's own).

.. table:: Stages on a register's clock path, stock tree

   ================================================  ==========  =========
   Stage                                             Mean count  Share
   ================================================  ==========  =========
   Branch buffers (fanout 2 and more)                6.7         58%
   Repeaters (fanout 1, over 8 um from the driver)   2.6         22%
   Pad buffers (fanout 1, stacked at one place)      1.5         12%
   Clock gate                                        0.9         8%
   ================================================  ==========  =========

Cells take 276 ps of the mean 331 ps and wires 55 ps, so the latency is set
by the number of stages, each 22 to 33 ps, and not by wire. Three causes
give the depth.

* The tree builder roots a geometric tree at the centre of the die. From the
  pin on the south edge it runs two hops of about 65 um north to the centre,
  and then splits two to four ways at each level, so that a register in the
  south row is reached through the centre and back.
* 22,003 of the 24,325 registers sit behind 40 clock gates (ICGx2, fixed by
  the RTL). Six of them clock 1,450 to 3,132 registers each, spread over up
  to 152 x 177 um, and the builder gives each a tree of four or five levels
  below the gate. These are the deepest branches: the builder reaches their
  gates at levels 5 to 8, 158 to 222 ps after the port.
* Every other branch is padded to the six large ones: the lanes' gates, with
  46 to 168 registers and one level below them, stand at levels 9 to 11
  behind chains of up to four buffers at one place.

Placement also left some gates far from their registers: the filter's main
gate 65 um from the centre of its 2,301 registers, the upper store gate
25 um and a variance gate 20 um.

2 Attempts
==========

Each idea was judged at the tree step on the same placement, from the tree
builder's own figures and a trace of the tree (latency at SS with late
derates, placement estimate, before the repair after the tree). The base is
the tree of run 015.

.. table:: Options of the tree builder

   ==================================  ================  =======  ===========  =======
   Attempt                             Tree step (ps)    Levels   Traced, min  Buffers
                                                                  / mean /
                                                                  max (ps)
   ==================================  ================  =======  ===========  =======
   Base                                298.8 - 309.6     11 - 14  326 / 332 /  1,149
                                                                  348
   Buffer distance 110 um, load        298.8 - 309.6     11 - 14  unchanged    1,149
   ratio 0.9, gate copies allowed
   Clusters of 64 within 60 um         292.0 - 307.4     11 - 12  319 / 328 /  1,024
                                                                  344
   Leaf slew aim 36 ps                 289.0 - 303.3     10 - 12  315 / 322 /  995
                                                                  336
   Gates at their registers            287.4 - 301.7     11 - 12  314 / 321 /  1,398
                                                                  333
   Gates moved, slew aim 36 ps         289.2 - 303.6     11 - 12  316 / 322 /  1,259
                                                                  340
   Gates moved, clusters of 64         301.4 - 316.4     12 - 13  329 / 335 /  1,024
                                                                  355
   Gates moved, BUFx24 root and list   297.6 - 314.9     11 - 13  325 / 333 /  1,261
                                                                  349
   Gates moved, inverters              288.7 - 310.8     12 - 14  not traced   1,587
   Gated branches built first          296.4 - 320.7     12 - 14  323 / 336 /  1,398
                                                                  352
   ==================================  ================  =======  ===========  =======

The buffer distance, the load ratio and gate copies changed nothing (the
flow bars ICG cells from use). The inverter tree left 47.4 ps of slew at a
register, over the 40 ps limit.

A tree of the partition's own was then built by script, in four steps: a
spine of BUFx16f from the pin north along the middle column, the six large
gates hung on the spine, taps for the rest by band, and padding buffers
ahead of the early groups.

.. table:: Own trunk, traced at SS

   ==================================================  =============  =============  ===========
   Attempt                                             Min / mean /   Clock pins     Worst clock
                                                       max (ps)       over 40 ps     slew (ps)
   ==================================================  =============  =============  ===========
   Base, for comparison                                326 / 332 /    9              61
                                                       348
   Spine of three hops, large gates on it, builder     167 / 301 /    24             89
   below, no padding                                   358
   Same, gated branches built before the taps          217 / 287 /    24             102
                                                       323
   Own three-level trees below the large gates         217 / 276 /    221            115
   (hub, mid, leaf)                                    349
   Shorter spine hops, two hubs a gate                 234 / 281 /    330            93
                                                       333
   Whole plan with padding of the early groups         298 / 321 /    128            84
                                                       353
   ==================================================  =============  =============  ===========

The own trunk brought the large gates their clock at 137 to 158 ps, 20 to
40 ps before the stock tree, but the trees below them stayed at 110 to
175 ps, and padding the rest to them gave no more than the stock tree with
the gates moved. A large gate's registers span as far as the trunk itself,
so below a single ICGx2 they need a hub, a mid level and a leaf whatever
builds them. At 30 to 35 ps a stage the floor for these branches lies near
280 ps traced (about 255 ps at the tree step), some 20 ps under the stock
tree with the gates moved, and the attempts that came near it broke the
slew limit. The own trunk was not taken.

Three variants went through the flow, each from the tree step to the
routed layout.

.. table:: Variants through the flow (setup at SS, hold at FF, func)

   ==============================  ===========  ===========  ===========  ==============
   Variant                         Tree step    Global       Routed       Worst clock
                                   setup/hold   route        setup/hold   slew, routed
                                   (ps)         (ps)         (ps)         (ps)
   ==============================  ===========  ===========  ===========  ==============
   Gates moved                     +10.7 /      +11.9 /      +15.0 /      67.5 (SRAM
                                   +9.2         +10.2        +9.7         feed)
   Gates moved, repeaters behind   +9.2 /       +8.3 /       -28.1, then  38.7
   the SRAM feeds                  +9.5         +10.1        +9.1 / +10.1
   Gates moved, SRAM feeds hung    +12.1 /      +9.8 /       +12.0 /      40.1
   higher (taken)                  +8.5         +10.0        +10.0
   ==============================  ===========  ===========  ===========  ==============

The second variant's routed setup is before and after the setup steps of
the routed repair (Section 3). Its SRAMs reached 361.5 ps traced, which set
the view's latest clock tree path at 321.6 ps, above run 015's.

3 Changes tried
===============

The changes below were built and timed at both levels, and not landed
(Section 5).


* Each clock gate is moved to the centre of the registers it clocks before
  the tree is built, by a step of the clock script switched on in the
  partition's settings.
* An SRAM's feed hangs one level higher for each repeater that its wire
  needs, with a repeater at least every 60 um, so that the SRAM still passes
  as many stages as the registers. Run 015 fed two SRAMs of the east bank's
  upper row over 104 and 130 um of wire, driven at 44 and 57 ps against the
  40 ps limit, and its SRAMs were the latest sinks of the tree.
  Repeaters behind the old feed alone cleared the slew but left one SRAM at
  366 ps (traced at the tree step).
* The routed repair gains setup steps: cells on the worst path to an
  endpoint under the final setup margin go to SLVT where that helps and hold
  keeps its margin. Its slew repair had put an RVT BUFx5 on an SRAM write
  input and taken the layout's setup from +12.7 to -27.9 ps; two steps
  brought it to +9.3 ps.

4 Results
=========

Before is the layout of run 015, whose tree step was rebuilt here from the
same inputs with the same figures; after is this run. Latency is traced at SS with late derates:
at the tree step on the placement estimate, and at the end on the extracted
wires.

.. table:: Partition before and after

   =====================================  ====================  ====================
   Figure                                 Run 015               Run 019
   =====================================  ====================  ====================
   Latency, tree step                     298.8 - 309.6 ps      287.4 - 301.7 ps
   Setup, func, SS, tree step             +15.6 ps              +12.1 ps
   Hold, func, FF, tree step              +10.0 ps              +8.5 ps
   Cells, tree step                       196,309               192,597
   Levels, tree step                      11 - 14               11 - 12
   Tree buffers                           1,149                 1,398
   Registers, traced, tree step           325 / 331 / 348 ps    314 / 321 / 334 ps
   SRAMs, traced, tree step               329 - 369 ps          308 - 324 ps
   Registers, traced, routed              313 / 327 / 342 ps    307 / 320 / 333 ps
   SRAMs, traced, routed                  320 - 359 ps          302 - 323 ps
   Skew at the registers, routed          29.6 ps               26.7 ps
   Worst clock slew, routed               57.1 ps (SRAM feed)   40.1 ps (a leaf)
   View, clock tree path, slow            264.8 - 319.8 ps      258.1 - 295.3 ps
   View, clock tree path, fast            178.9 - 220.8 ps      173.5 - 200.2 ps
   Setup, func, SS, global route          +12.3 ps              +9.8 ps
   Hold, func, FF, global route           +10.1 ps              +10.0 ps
   Setup, func, SS, routed                +13.3 ps              +12.0 ps
   Hold, func, FF, routed                 +9.7 ps               +10.0 ps
   Cells, routed                          201,400               198,196
   SLVT share, logic cells                24.0% (27.2% before   24.0% (25.1% before
                                          the last step)        the last step)
   Trunk wire on M5-M6                    99.4%                 99.4%
   =====================================  ====================  ====================

The mean register arrival fell by 7 ps and the latest by 9 ps, and the SRAMs
no longer trail the registers: the view's latest clock tree path, which the
SRAMs set, fell by 24.5 ps at the slow corner and its midway, which the
top's register delay follows, by 15.6 ps. One leaf input reads 40.1 ps of
slew at SS in the flow's final report, 0.1 ps over the limit; run 015's
report had ten clock pins over it, the worst at 57.1 ps.

The top was built on the new views and timed flat.

.. table:: Top before and after (run 016 and this run)

   =====================================  ====================  ====================
   Figure                                 Run 016               Run 019
   =====================================  ====================  ====================
   Partitions' registers, SS, tree step   486.6 ps              471.0 ps
   Top's registers, SS, tree step         392.8 ps              364.1 ps
   Offset, SS, tree step / global route   +93.8 / +87.2 ps      +106.9 / +98.8 ps
   Setup, func, SS, routed                +2.9 ps               -25.0 ps
   Hold, func, FF, routed                 +2.4 ps               +1.7 ps
   Flat setup, func, SS                   -0.5 ps (TNS -2.3)    -22.1 ps (TNS -22.1)
   Flat setup at the sample pins, SS      -0.5 ps               +0.9 ps
   Flat hold, func, FF                    +3.7 ps               +1.9 ps
   Skew across the hierarchy, SS / FF     118.7 / 117.4 ps      141.2 / 128.6 ps
   Skew within a partition, SS            26.6 ps               24.2 ps
   =====================================  ====================  ====================

The sample pins now meet setup in flat timing, since the top's registers
came 29 ps earlier. Two faults are new at the top.

* One endpoint misses setup by 22 to 25 ps: ``u_estimate_router.room[3]``
  from ``u_cluster_3/est_ready``, a wire across the strip. The partition's
  register behind ``est_ready`` comes 11 ps earlier, but the repair gave
  that output's path RVT buffers where run 015 had LVT, and its clock to
  output rose from 498.9 to 513.5 ps in the view; the top's registers also
  lead by 12 ps more.
* Skew across the hierarchy is 141.2 ps at SS and 128.6 ps at FF against
  120 ps. The top's register
  delay follows the midway of the view's clock tree paths, and that midway
  fell by 15.6 ps while the registers' mean fell by 7 ps, since the SRAMs
  no longer set the latest path. Three delay buffers then left the offset
  at +106.9 ps at the tree step, against +93.8 ps with four in run 016.

5 Decision
==========

The third attempt at the top's sample windows through the partition's
latency is not landed. The partition's mean register arrival fell by only
7 ps, against an aim of well under 300 ps at the tree step, and the top on
its views failed two targets that the landed design meets (setup by 25.0 ps
on the est_ready path, and skew across the hierarchy at 141.2 ps). The
landed layouts keep the tree of run 015, and the top's sample windows were
closed at their other cause, the port budgets' register chosen before the
extracted wires (run 018).

6 Open
======

* The top's register delay needs a measure of the partitions' registers
  that the SRAMs do not bias, or a lead that stays within 120 ps of skew
  across the hierarchy with this view, and a finer last delay step. Then
  the est_ready path should be timed again.
* The partition's latency is set by the six large gated domains. A copy of
  each large gate for each quarter of its registers would take a level and
  most of the wire from below it, about 30 to 50 ps. That needs copies of
  the RTL's clock gates in the netlist, proved equal by the equivalence
  check and allowed by sign-off's RTL comparison, and was not tried.
* One leaf input at 40.1 ps of clock slew, 0.1 ps over the limit.
* Sign-off was not run on either layout.
