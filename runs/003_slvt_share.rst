..
   ----------------------------------------------------------------------------
   003_slvt_share.rst  SLVT share held under 25% after placed repair
   ----------------------------------------------------------------------------

=============================
Run 003: SLVT share in repair
=============================

1 Cause
=======

Setup repair after placement swapped thresholds freely: 102,000 to 143,000
cells changed threshold, and the partition came out with 30.3% SLVT against
the grade's limit of 25% of instances.

2 Fix
=====

Barring SLVT during repair was tried first. Repair then also swapped the SLVT
cells of synthesis away (6.5% left), and the partition missed by 54 ps after
detailed placement. The fix kept is a step after repair that returns the SLVT
cells with the most slack to their LVT twins, which have the same footprint,
until at most 24% of the cells are SLVT.

3 Results
=========

The table gives the partition's functional mode at the slow corner after
detailed placement. The RTL changed between these runs (26,820, 25,881 and
24,325 flops), so the rows compare settings, not one netlist.

.. table:: Partition, SLVT handling

   ===============================  ========  ========  ======  ===========
   Repair                           WNS (ps)  TNS (ps)  SLVT    Cells
   ===============================  ========  ========  ======  ===========
   Free thresholds                  +2.9      0         30.3%   205,938
   SLVT barred                      -54.2     -6,250    6.5%    205,216
   Free, then capped at 24%         +12.9     0         22.1%   183,142
   ===============================  ========  ========  ======  ===========

On the last netlist repair left 22.1% SLVT, so the cap swapped nothing::

   resize_post.tcl: 40530 of 183142 cells are SLVT, -3424 over the share
   meq_cluster func: wns 12.9 ps, tns 0.0 ps, cells 183142 (SLVT 22.1%)

4 Open
======

The swap back to LVT was not yet exercised on a netlist over the share.
