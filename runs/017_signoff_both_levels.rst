..
   ----------------------------------------------------------------------------
   017_signoff_both_levels.rst  Whole sign-off of the partition and the top
   ----------------------------------------------------------------------------

================================================
Run 017: whole sign-off of the partition and top
================================================

1 Cause
=======

The layouts of runs 015 and 016 were given to the whole sign-off command,
the partition first and then the top, each on its final DEF and merged GDS,
with the committed constraints, bump file and pending list. The partition's
run was made with ``--record``, which wrote ``runs/signoff.csv``.

2 Partition
===========

The partition's run on the layout of run 015 ended SIGNOFF PASS: 27 checks
passed and seven had nothing to judge (frozen, antenna, rebuilt, levels,
goals, faults, and record, which the run wrote). It took 88 minutes, with
the landing checks of a clean checkout running beside it.

.. table:: Partition figures from sign-off

   ============================  ======================================
   Figure                        Value
   ============================  ======================================
   Die                           211.5 x 274.9 um (58,138 um2)
   Core                          209.4 x 272.7 um (57,092 um2)
   Cells placed, logic           201,400, 110,335
   Cell area, utilization        25,468 um2, 77.1% of the free core
   Setup, func, SS / TT / FF     +16.7 / +129.5 / +174.7 ps
   Hold, func, SS / TT / FF      +24.9 / +15.4 / +9.6 ps
   Setup, shift and capture, SS  +4155.4 ps
   Hold, shift and capture, FF   +9.6 ps
   TNS, every mode and corner    0 ps
   Clock latency, skew, slew     300.6 ps, 25.9 ps, 24.8 ps (SS)
   Static drop                   0.37% (2.56 mV), limit 0.5%
   Power, workload               161.8 mW (127.0 mW of macros)
   Lines, branches covered       98.8%, 97.5%
   Mutants caught                96.7%, control 85%
   ============================  ======================================

Lines from the report::

   PASS  gatesim      18 of 18 items passed, 2303 s
   PASS  electrical   19 of 19 items passed, 2736 s
   PASS  slack        60 of 60 items passed, 2793 s
   PASS  drc          3 of 3 items passed, 3112 s
   PASS  rtl          7 of 7 items passed, 3363 s
   PASS  ir           2 of 2 items passed, 3934 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on M6; VSS over its 51 pin shapes on M6
   PASS  routing      6 of 6 items passed, 4491 s
   SIGNOFF PASS meq_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Of the RTL comparison, 2,869 of 74,973 points rest on 20,000 random cycles
rather than a proof; the DRC deck ran on 124 of the die's 616 windows; power
and drop are estimates, since the macros' power is the specification's
figure alone.

3 Top
=====

The top's run on the layout of run 016, built in an empty folder, was
started once the partition had passed. At this record's writing, 23 checks
had passed, three had failed, and DRC and the checks that follow it were
still running.

.. table:: Top checks that failed

   ======  ======================================  ==============================================
   Check   Figure                                  Cause
   ======  ======================================  ==============================================
   slack   setup func SS -2.0 ps, 4 endpoints,     The sample inputs' windows; the flow's timer
           TNS -4.4 ps                             read +2.9 ps on the same layout
   ir      8.68% VDD, 8.53% VSS (limit 2.5%),      Fed at the 378 and 312 bump points; the grid
           worst inside u_cluster_3                over the partitions is too weak for them
   lvs     1 of 3 items                            The partition cell in the top's GDS is not
                                                   drawn as in its library; not yet understood
   ======  ======================================  ==============================================

Lines from the report::

   PASS  gatesim      18 of 18 items passed, 641 s
   FAIL  slack        59 of 60 items passed, 418 s
           fail setup/func/SS: -0.002045 ns (at least 0), smp_data[28] to u_distributor.pin_data[28]$_DFF_P_/D; 4 of 18092 endpoints miss, by 0.00442 ns in all
   FAIL  lvs          1 of 3 items passed, 1963 s
           fail gds/cells: 1 cells differ between the GDS and the database: meq_cluster is not drawn as in its library
   FAIL  ir           0 of 2 items passed, 2189 s
           fail drop/VDD: 8.6751 % (at most 2.5), 60.7 mV at u_cluster_3 (330.303, 138.963)
           fail drop/VSS: 8.5344 % (at most 2.5), 59.7 mV at u_cluster_3 (330.303, 139.347)

Hold passed in every mode and corner, and lock, size, structure, placement,
design, grid, bench, coverage, crossings, equivalence, parasitics,
electrical, corners, macros, gate-level simulation, power, routing,
exceptions, constraints, clocks, SDC, RTL comparison and mutants passed.

4 Open
======

* The top's static drop, its LVS and its setup at SS, listed in
  ``signoff/pending``.
* The top's DRC and the checks after it were not seen to end before this
  record was written; the top has no record in ``runs/signoff.csv``.
