..
   ----------------------------------------------------------------------------
   015_partition_fixes.rst  Partition slew, drop and clock-tree fixes
   ----------------------------------------------------------------------------

====================================================
Run 015: the partition's slew, drop and clock tree
====================================================

1 Cause
=======

Run 014 left the partition with three faults in its layout and one in its
sign-off entries.

* The flow's timer held test_mode at 0 by case analysis, so its feed to the
  clock gates' test enables and the reset bypasses had no slew and never got
  a buffer tree. Sign-off, which times that feed, found 24 pins over the
  70 ps limit (worst 113 ps at a clock gate's SE pin).
* The static drop was 0.58% on VDD and 0.59% on VSS against the 0.5% share
  of the partition. The rails run 5.4 um between M2 to M5 via stacks, and
  their share of the drop grows with the square of that length.
* The partition's tree (LVT buffers, 351 to 372 ps) sets the top's latency,
  since the top's registers follow the partitions' mean arrival less the
  lead, and the derates take about 0.13 of the top's latency from each side
  of the sample inputs' window (run 013).
* The functional-mode crossing entry for the reset bypass matched nothing,
  because the reset entry takes every rst_n crossing while test_mode is 0.

2 Fix
=====

* The layout flow leaves test_mode free, with a zero input delay and a false
  path from it, as it does scan_en. Sign-off's modes keep the case analysis.
* The partition's M5 straps stand every 2.7 um in place of 5.4 um.
* The partition's tree and the top's feed to the partitions' clock pins are
  built of SLVT buffers (BUFx4 to BUFx16f); the flops and clock gates stay
  LVT.
* The functional-mode bypass entry was dropped from the partition's
  crossings.
* The bench's checker starts judging outputs once the first reset has
  reached the registers (three edges of the reset), since a netlist that
  starts from random states drives undefined outputs until then. Gate-level
  simulation had failed every run on such outputs at 0.4 ns and 33.1 ns.
* Repair after the tree took the SLVT share of logic cells to 27.2%, over
  the 25% limit (run 010 had 23.4%). A last step on the routed layout moves
  cells with 30 ps of setup to spare back to LVT, the most slack first, until
  the share is 24%, and undoes a swap that leaves less than 20 ps. A swap
  keeps the cell's footprint and pins, so the routing stands.

3 Results
=========

The table compares run 010 (the layout of run 014) with this run, both built
with ``make flow THREADS=8``.

.. table:: Partition before and after

   ================================  ===================  ===================
   Figure                            Run 010              Run 015
   ================================  ===================  ===================
   Tree latency (tree step)          351.1 - 371.7 ps     298.8 - 309.6 ps
   Tree skew (tree step)             20.6 ps              10.8 ps
   Setup, func, slow, routed         +9.0 ps              +13.3 ps
   Hold, func, fast, routed          +9.4 ps              +9.7 ps
   Cells, routed                     203,323              201,400
   Cell area, routed                 25,574 um2           25,468 um2
   SLVT share, logic cells           23.4%                24.0% (27.2% before
                                                          the last step)
   ================================  ===================  ===================

Lines from the tree step and the final reports::

   [INFO CTS-0901]  Latency 298.8 - 309.6 ps, skew 10.8 ps, largest slew at a register 31.6 ps, wire 44571 um
   meq_cluster final func slow: setup wns 13.3 ps, tns 0.0 ps, hold wns 25.4 ps, tns 0.0 ps, cells 201400
   meq_cluster final func fast: setup wns 173.8 ps, tns 0.0 ps, hold wns 9.7 ps, tns 0.0 ps, cells 201400

The repair on the routed layout reported::

   route_eco.tcl: 6464 of 54798 SLVT cells back to LVT (0 undone for slew); SLVT share 24.0% of 201393 logic cells
   route_eco.tcl: after SLVT share: setup wns 13.4 ps, hold wns 9.7 ps
   route_eco.tcl: 0 endpoints below 2 ps of hold
   route_eco.tcl: 2 data pins over 62 ps of slew
   route_eco.tcl: 0 buffers, 2 nets routed again

A partial sign-off run on this layout before the SLVT step (built at six
threads, with the same figures) passed electrical with no pin over its
limits. A whole run after the first SLVT step failed electrical on one full
adder's output at 70.4 ps, where the flow's extraction read 64.2 ps; the
repair now fixes every data pin over 62 ps by the flow's extraction, and
none is left. The whole run on the final layout is given in run 017.

4 Open
======

* Sign-off's extraction reads up to 6 ps more slew than the flow's on the
  same wires; the repair's 62 ps aim allows for that, but the cause was not
  looked into.
