..
   ----------------------------------------------------------------------------
   007_partition_clock_tree.rst  Clock tree of the partition, SRAM clocks
   ----------------------------------------------------------------------------

=======================================
Run 007: the partition's clock tree
=======================================

1 Cause
=======

The partition's tree was built at both corners (slow and fast) with the port
budgets read again once the tree stands, a skew limit of 60 ps and the trunk
priced and routed on M5 and M6. The SRAMs' clock pins are taken off the net
before the tree is built and hung on the register tree after it, since the
tree builder would otherwise give them a macro tree of their own. The first
build showed three faults.

* Hold at the chain heads: in the flow's constraints ``scan_in`` was held at
  0, so the path from ``scan_in`` to the first flop of each chain was never
  repaired. The shift mode then missed hold by 68 ps at the slow corner.
* SRAM clock slew: each SRAM clock pin loads 25 fF, and the pins of the lower
  row of each bank lie 60 to 80 um inside the bank's keep-out. The buffer
  legalized outside the bank drove that wire with a slew of up to 151 ps
  (limit 40 ps), and the SRAMs were clocked up to 575 ps against 447 to
  470 ps at the registers.
* A first fix placed the SRAM's buffer beside its pin but fed it from a leaf
  driver's input net up to 35 um away, which slowed that net to 113 ps.

2 Fix
=====

* In the flow (not at sign-off), ``scan_in`` has an input delay with a
  minimum of 0 and its setup is cut, so that the chain heads get hold repair;
  its setup is judged in the shift mode.
* The lower row of each filter bank is flipped about the x axis (R180 in the
  west bank, MX in the east), which brings the clock pin, at the top of the
  pin edge, to the bank's south edge. The pin edges still face the array.
* Each SRAM clock pin is driven by a BUFx16f on the legal site nearest to it,
  fed by a BUFx6f beside the driver one level above the nearest leaf driver.
  The SRAM then passes as many stages as the registers.

3 Results
=========

The table gives the partition after the tree and its repair, with placement
estimates. WNS and TNS are setup in the functional mode at the slow corner,
hold is the worst over all modes.

.. table:: Partition after the tree

   =============================  ========  ========  ===========  =============  ===========
   Build                          WNS (ps)  TNS (ps)  Hold (ps)    SRAM clk slew  SRAM clk
                                                                   (ps)           latency (ps)
   =============================  ========  ========  ===========  =============  ===========
   First tree                     -22.7     -835.2    -68.2 shift  112            549
   scan_in timed for hold         +1.0      0         +10.0        151            575
   Lower row flipped, final       -1.0      -1.0      -50.1 shift  44 (max)       411 to 539
   =============================  ========  ========  ===========  =============  ===========

Lines from the tree step and its reports::

   clock.tcl: 13 SRAM clock pins taken off the tree
   [INFO CTS-0901]  Latency 460.5 - 488.6 ps, skew 28.1 ps, largest slew at a register 31.5 ps, wire 46151 um
   clock.tcl: 13 SRAM clock pins hung on the register tree
   [INFO RSZ-0032] Inserted 11467 hold buffers.
   meq_cluster cts func slow: setup wns -1.0 ps, tns -1.0 ps, hold wns 14.0 ps, tns 0.0 ps, cells 201942
   meq_cluster cts func fast: setup wns 184.7 ps, tns 0.0 ps, hold wns 10.1 ps, tns 0.0 ps, cells 201942

4 Open
======

The remaining hold miss is the removal check from ``rst_n`` to the reset
synchronizer in the shift and capture modes (-50.1 ps slow, -18.3 ps fast).
In those modes the synchronizer's output is bypassed, so the check is not a
real one; it needs an exception in the test constraints, which was not made
because any change to them reruns the partition from synthesis. The clock
gates are reached up to 234 ps before the last register (CTS-0927), which the
repair absorbed on the enable paths. Four clock-gate enables keep a data slew
of 77 to 130 ps after the tree.
