..
   ----------------------------------------------------------------------------
   001_synthesis_counts.rst  First synthesis of the full RTL at both levels
   ----------------------------------------------------------------------------

=======================================
Run 001: synthesis of the full RTL
=======================================

1 Cause
=======

The first complete RTL of the partition and the top was synthesized at full
size, to size the floorplans and to see whether the planned cell counts and
the scan chain limits hold. Synthesis read the slow corner of the graded kit
with LVT first, kept every register under its RTL name, and took the
functional constraints of each level. The partition is a black box at the top.

2 Results
=========

The counts below are standard cells after synthesis, before scan flops, clock
tree and repair.

.. table:: Cells after synthesis

   ===============  ========  =======  ============  =====  =====  ======  ====================
   Level            Cells     Flops    Area (um2)    LVT    RVT    SLVT    Estimated slack
   ===============  ========  =======  ============  =====  =====  ======  ====================
   meq_cluster      132,042   26,820   19,052        38.0%  44.5%  17.5%   -49 ps
   meq_top          36,596    8,176    5,195         36.0%  56.3%  7.7%    +4 ps
   ===============  ========  =======  ============  =====  =====  ======  ====================

Lines from the cell count of each level::

   standard cells 132042, flops 26820, area 19052.3 um2
      LVT    50186 (38.0%), 10871.4 um2
      SLVT    23044 (17.5%), 2506.7 um2
   standard cells 36596, flops 8176, area 5195.4 um2
      SLVT     2818 (7.7%), 240.2 um2

The partition's cell area is 19,052 um2 against the 11,000 um2 of the first
estimate in the design specification, Section 7. At 62% utilization of the
area left by the macro banks, the partition grows from 190 x 247 um to
218.4 x 283.8 um, and the top from 392 x 627 um to 451.0 x 721.4 um.

3 Findings
==========

The top holds 7,993 scan flops in clk, but its three clk chains can take
6,000 at 2,000 flops each. Either the top's own registers or the chain count
must change; the flow stitches longer chains for now and the floorplan check
fails on them. The clk_reg chain holds 167 flops.

The partition's 26,818 scan flops fit its 16 chains at up to 1,677 each.

The SLVT share stays under 25% with a leakage price of 0.1 in synthesis.
