..
   ----------------------------------------------------------------------------
   010_partition_timing_items.rst  Partition tree, test-mode reset, long wires
   ----------------------------------------------------------------------------

=============================================
Run 010: the partition's remaining timing
=============================================

1 Cause
=======

Run 008 left the partition with four open timing items. The path reports and
the tree's log gave a cause for each.

* Insertion delay: the tree builder picked the RVT family of BUFx10 for the
  tree, while every flop is LVT. The tree was 460 to 489 ps deep at SS, the
  largest term of the top's clock plan (run 011).
* Setup missed by 3.3 ps on datapath registers of the solver, partly by the
  derates on that deep tree (the timer read 118 ps between registers).
* Removal at the reset synchronizer in shift and capture: in test mode the
  reset tree is driven from ``rst_n`` through the bypass and the
  synchronizer's output is not used, but the removal check at its clear pins
  was still timed against the input's minimum delay of 0.
* Data slew: the 27 pins over 70 ps were all loads at the end of straight
  wires of 150 to 180 um from a strong driver (CKINVDCx20, BUFx16f, BUFx24)
  south of a filter bank to a load north of it. Repair found no site over the
  bank and left them; rerunning the repair with a slew margin after timing
  repair did not help (RSZ-9430 on 26 drivers) and cost 45 ps of setup.
* The SRAM clock feed (BUFx6f) drove the input of the BUFx16f at the macro
  through up to 35 um of wire, 45.7 ps against 40.

2 Fix
=====

* The tree is built from a list of LVT buffers (BUFx4 to BUFx16f) with a
  BUFx16f root, at both levels. The SRAM feed is a BUFx12f.
* The test constraints cut the hold check from ``rst_n`` to the asynchronous
  pins, with the reason written beside it; recovery stays bounded.
* After timing repair at global route, each load over a limit of 56 ps at
  the end of a wire longer than 50 um gets BUFx8 repeaters at most 50 um
  apart along the wire; the legalizer moves a repeater that falls on a macro
  to the nearest row. The constraints are then read again for the real
  limits and timing is repaired once more.
* The synthesis, floorplan and tree stamps now hash the functional
  constraints only, which are all that those stages read, so that a change to
  the test constraints reruns the reports and views alone.

3 Results
=========

The table compares run 008 with this run, both on the extracted final
layout. The RTL changed in between (the inverse, the filter stage and the
Gram section), so cell counts differ.

.. table:: Partition before and after

   ==============================  ===============  ====================
   Figure                          Run 008          Run 010
   ==============================  ===============  ====================
   Tree latency at SS (tree step)  460.5-488.6 ps   351.1-371.7 ps
   Latency in the slow view (mid)  443 ps           342 ps
   Latency in the fast view (mid)  254 ps           213 ps
   Setup func slow                 -3.3 ps          +9.0 ps
   Setup func fast                 +193.0 ps        +181.6 ps
   Hold func slow / fast           +21.1 / +9.3 ps  +22.2 / +9.4 ps
   Hold shift, capture slow        -43.5 ps         +22.2 ps
   Hold shift, capture fast        -19.5 ps         +9.4 ps
   Data pins over 70 ps (slow)     27, worst 110    0
   Clock pins over 40 ps (slow)    1 (SRAM, 45.7)   4, worst 41.4
   Overflow, router DRC            0, 0             0, 0
   Cells, utilization              210,496, 78%     203,323, 77%
   ==============================  ===============  ====================

Lines from the tree step, the repeaters, the gate and the final reports::

   [INFO CTS-0901]  Latency 351.1 - 371.7 ps, skew 20.6 ps, largest slew at a register 31.2 ps, wire 46222 um
   grt_post.tcl: 39 repeaters on long wires
   route gate: meq_cluster global route: setup WNS 8.7 ps, hold WNS 10.1 ps, overflow 0
   meq_cluster final func slow: setup wns 9.0 ps, tns 0.0 ps, hold wns 22.2 ps, tns 0.0 ps, cells 203323
   meq_cluster final shift slow: setup wns 4081.2 ps, tns 0.0 ps, hold wns 22.2 ps, tns 0.0 ps, cells 203323
   meq_cluster final func fast: setup wns 181.6 ps, tns 0.0 ps, hold wns 9.4 ps, tns 0.0 ps, cells 203323
   PASS trunk on M5-M6: 99.5% (at least 95%)

The clock pins still over 40 ps at the slow corner::

   clkbuf_10_5__f_clk/A                   40.0   41.4   -1.4 (VIOLATED)
   clkbuf_10_4__f_clk/A                   40.0   40.7   -0.7 (VIOLATED)
   sram_clock_buffer_3_feed/A             40.0   40.1   -0.1 (VIOLATED)
   sram_clock_buffer_5_feed/A             40.0   40.0   -0.0 (VIOLATED)

Sign-off's slack and electrical groups were run on this routed layout with a
copy of the partition's configuration kept outside the project, whose
``def`` names the final DEF (the committed one names the placed DEF)::

   PASS  slack        60 of 60 items passed, 781 s
   FAIL  electrical   13 of 19 items passed, 778 s
         fail slew/func/SS: 24 pins over; worst u_array.g_lane[6].u_piece_gate.u_gate/SE 0.1129 ns (at most 0.07)
         fail slew/func/TT: 6 pins over; worst u_array.g_lane[6].u_piece_gate.u_gate/SE 0.07721 ns (at most 0.07)

The pins over the limit at sign-off are the test enables (SE) of 17 clock
gates and seven rebuffers, all on one buffer tree that feeds the gates (a
BUFx3 at the end drives seven SE pins). The flow's own reports read every one
of these pins under 70 ps; sign-off's extraction reads up to 113 ps at SS.

On the RTL before the last change, with one repeater halfway along each long
wire, two data pins were left at 74 to 79 ps; repeaters at most 50 um apart
cleared them. A first try with a repair at a 20% slew margin after the
flow's timing repair took global-route slack from -1.7 ps to -46.6 ps, and
the route gate stopped the partition there (run 011).

4 Open
======

* The tree into the clock gates' SE pins reaches them at up to 113 ps at SS
  by sign-off's extraction, against under 70 ps by the flow's, so the
  electrical check fails. The cause of the gap was not found; stronger
  drivers on that tree, or a slew margin on it, would be the next step.
* Four clock pins are 0.0 to 1.4 ps over the 40 ps limit: two trunk buffers
  of the tree and the inputs of two SRAM feeds, which load their parent's
  input net. They fail the electrical check as they stand.
* Hold at the fast corner holds by 9.4 ps, which leaves little for the 4 to
  6 ps that flat timing reads worse inside a block.
* The drop analysis (51 mV read by the flow in run 008) was not run again
  and not judged by sign-off.
* The timing views are still written from the functional constraints alone.
  Sign-off's macro entry takes one view for each corner, for all modes, so
  test-mode views would serve the flow's own reports only; in those views
  ``scan_in`` is held constant and carries no arcs.
