..
   ----------------------------------------------------------------------------
   005_early_signoff.rst  Early sign-off of both placed levels
   ----------------------------------------------------------------------------

======================================
Run 005: early sign-off of both levels
======================================

1 Cause
=======

The constraints of both levels were held to sign-off's early checks (lock,
sdc, constrained, exceptions and taps) on the placed DEF of run 004, through
configurations kept outside the repository for this run, with the three
modes of each level and the partition's LEF and timing views at the top.

2 Fix
=====

The first runs showed what the constraints and the configurations lacked:

* the false path through the reset synchronizer matched no path, because
  sign-off's timer does not follow asynchronous clear arcs by default (fixed
  in run 004);
* the partition's ports and the top's clocks, resets and test-mode ports had
  no port entry for their budgets, drivers and loads;
* the top needs a typical timing view of the partition beside the slow and
  fast ones, which the abstract step now writes.

The port entries used are listed below. They belong in each level's own
configuration, after the locked limits.

.. table:: Port entries beyond the locked limits

   ===========  ================  ==============  ===============  ==================  =======
   Level        Modes             Input           Output           Driver              Load
   ===========  ================  ==============  ===============  ==================  =======
   meq_cluster  func              0 to 35%        0 to 35%         BUFx4_ASAP7_75t_R   10 fF
   meq_cluster  shift, capture    0 to 50%        0 to 50%         BUFx4_ASAP7_75t_R   10 fF
   meq_top      func              (limits)        (limits)         BUFx4_ASAP7_75t_R   10 fF
   meq_top      shift, capture    0 to 50%        0 to 50%         BUFx4_ASAP7_75t_R   10 fF
   ===========  ================  ==============  ===============  ==================  =======

3 Results
=========

Both levels end SIGNOFF PARTIAL with every early check passing::

   meq_cluster: PASS lock, placement, exceptions, constrained (26 of 26), sdc (32 of 32)
   figures: timed_endpoints=1.5203e+05 exceptions=10 excepted_endpoints=2196 max_delays_ns=0.714
   meq_top: PASS lock, placement, constrained (26 of 26), exceptions, sdc (33 of 33)
   figures: timed_endpoints=54680 exceptions=20 excepted_endpoints=2886 max_delays_ns=10.714

The partition's run took 5 minutes and the top's 1.5.

4 Open
======

The early run judges no slack, clock tree or hold. The grade file that the
constraints source is made by ``make grade``, which must run before sign-off
reads them.
