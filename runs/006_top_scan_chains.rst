..
   ----------------------------------------------------------------------------
   006_top_scan_chains.rst  Five clk chains and one clk_reg chain at the top
   ----------------------------------------------------------------------------

=========================================
Run 006: the top's own scan chains
=========================================

1 Cause
=======

The package now gives the top six scan chains of its own, so its scan ports
are 70 bits wide. Chains 0 to 63 pass through the partitions (chain 16c + i is
chain i of partition c), chains 64 to 68 hold the top's own registers in clk
and chain 69 those in clk_reg. The flow still stitched three clk chains from
chain 64 and the clk_reg chain at 67, so the clk chains held 2,663 to 2,665
flops against the limit of 2,000, and chains 68 and 69 were left on their tie
cells.

2 Fix
=====

* The top's chain list is now five clk chains from 64 and one clk_reg chain
  at 69, and its test constraints put ports 0 to 68 on clk and port 69 on
  clk_reg.
* The stitch step fails when a scan port carries no chain (an output still on
  its tie cell, or an input without a load), so that the list and the ports
  cannot drift apart again.
* The floorplan check expects scan ports 0 to 69 at the top and 0 to 15 in the
  partition, and traces chains 64 to 69.

3 Results
=========

The floorplan check failed on the layout placed with the old list, and passes
on the new one. The table gives the top's chains.

.. table:: Top chains before and after

   ========  ===================  ===================
   Chain     Flops before         Flops after
   ========  ===================  ===================
   64        2,665                1,599
   65        2,665                1,599
   66        2,663                1,599
   67        167 (clk_reg)        1,599
   68        no chain             1,597
   69        no chain             167 (clk_reg)
   ========  ===================  ===================

Lines from the stitch step and from the check on the old layout::

   scan.tcl: clock clk, 7993 flops in 5 chains of up to 1599
   scan.tcl: clock clk_reg, 167 flops in 1 chains of up to 167
   FAIL meq_top: chain 64: 2665 flops
   FAIL meq_top: chain 68: 0 flops, net scan_in[68] leads nowhere, no end at scan_out

The top's placed functional slack moved from +41.5 ps to +30.9 ps with the new
chain order (TNS 0); the partition was unchanged at -0.4 ps.

4 Open
======

The check counts each chain's flops but does not trace its clock, so a chain
on the wrong clock would pass it. The specification, Section 10, still speaks
of five top chains in clk and one in clk_reg, which agrees; the count of six
in the package is their sum.
