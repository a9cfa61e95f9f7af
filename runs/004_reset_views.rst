..
   ----------------------------------------------------------------------------
   004_reset_views.rst  Partition reset arcs in the top's timing view
   ----------------------------------------------------------------------------

===========================================
Run 004: the partition's reset in its view
===========================================

1 Cause
=======

With the partition at +12.9 ps, the top missed by 38.5 ps on the four paths
from its ``cluster_reset_n`` registers to the partitions' ``rst_n`` pins. The
partition's timing view gave ``rst_n`` a setup time of 580 to 667 ps. Two
kinds of internal path caused it. The test-mode bypass of the reset
synchronizer is merged by synthesis into larger gates (an OA222 here), where
case analysis on ``test_mode`` cannot close the ``rst_n`` input, so ``rst_n``
reached clock-gate enables and register data in the functional mode. The
synchronizer's asynchronous clear also carried paths, and the timing-model
writer kept them in spite of the false path through the synchronizer.

A first early sign-off run also showed that sign-off's timer does not follow
asynchronous clear arcs by default, so the false path through the
synchronizer matched no path there ("1 of 9 exceptions match no path in any
mode").

2 Fix
=====

* Both functional constraint files set ``sta_preset_clear_arcs_enabled`` to
  1, so that every tool times the clear arcs and the exception through the
  synchronizers matches alike.
* A false path from the reset ports to register data pins, for the merged
  bypass.
* The partition's timing view is written with ``rst_n`` cut, and the top
  bounds its path to each partition's ``rst_n`` pin with a maximum delay of
  one period. The pin then has no hold check, so no hold exception is
  written for it (one that was tried matched no path).

3 Results
=========

The table gives the functional mode at the slow corner after detailed
placement, with the same RTL in both rows.

.. table:: Before and after

   ===========  ==============  ==============  =============  ===========
   Level        WNS before      WNS after       TNS after      SLVT after
   ===========  ==============  ==============  =============  ===========
   meq_cluster  -0.4 ps         -0.4 ps         -0.4 ps        24.0%
   meq_top      -38.5 ps        +41.5 ps        0              14.6%
   ===========  ==============  ==============  =============  ===========

The partition's line and the top's::

   meq_cluster func: wns -0.4 ps, tns -0.4 ps, cells 186868 (SLVT 24.0%), flops 24325
   meq_top func: wns 41.5 ps, tns 0.0 ps, cells 63462 (SLVT 14.6%), flops 8176

4 Open
======

The view is written from the functional constraints alone, so the top's test
modes time the partitions with functional arcs. Hold is not judged before the
clock tree.
