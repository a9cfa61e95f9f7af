..
   ----------------------------------------------------------------------------
   002_placement_repair.rst  Reset exceptions, partition budgets, placed repair
   ----------------------------------------------------------------------------

==================================================
Run 002: reset paths, partition budgets and repair
==================================================

1 Cause
=======

The first placements of the full RTL missed the slow-corner clock by 259 ps
in the partition and 200 ps at the top (functional mode, placed, estimated
wires). Three causes stood out in the path reports.

The reset input was timed as data. The synchronizer's asynchronous clear has
an arc to its output, so the bound on ``rst_n`` also covered the whole
synchronous reset tree behind it: 23 ps short inside the partition, and in the
partition's timing view it became a setup time of 787 to 833 ps at the
``rst_n`` pin, which the top missed by 200 to 265 ps.

The pin registers of the estimate port sat up to 246 um from their pins,
pulled towards the staging macro at the partition's north edge, while the
budget of 50% of the period left them 336 ps (``est_data_q`` 140 ps short).

The stock placement stage repairs slews and loads only, so datapath stages of
400 to 600 ps of logic stood unrepaired after placement.

2 Fix
=====

* A false path from each reset port through the outputs of the flops that
  have an asynchronous pin (the reset synchronizers alone). The bound on the
  way to the synchronizer stays.
* Partition port budgets of 35% of the period outside (250 ps), which leave
  443 ps inside; the derivation is in the partition's functional constraints.
* Setup repair after the placement stage's slew repair.

3 Results
=========

The table gives the functional mode at the slow corner after detailed
placement.

.. table:: Before and after

   ===========  =====================  =====================  =========  =========
   Level        WNS before (ps)        WNS after (ps)         TNS after  SLVT after
   ===========  =====================  =====================  =========  =========
   meq_cluster  -259.1                 +2.9                   0          30.3%
   meq_top      -200.1                 +5.8                   0          15.9%
   ===========  =====================  =====================  =========  =========

Lines from the placed timing reports, before and after::

   meq_cluster func: wns -259.1 ps, tns -73464.4 ps, cells 212569 (SLVT 17.2%), flops 26820
   meq_top func: wns -200.1 ps, tns -12041.1 ps, cells 63185 (SLVT 14.7%), flops 8176
   meq_cluster func: wns 2.9 ps, tns 0.0 ps, cells 205938 (SLVT 30.3%), flops 25487
   meq_top func: wns 5.8 ps, tns 0.0 ps, cells 62727 (SLVT 15.9%), flops 8176

The partition's repair took 27 s on 8 threads, from -182 ps before it to
+1 ps, with 0.9% more cell area.

4 Open
======

Repair raised the partition's SLVT share to 30.3%, over the grade's 25%; run
003 holds it. Hold was not judged: the clock tree is not built yet.
