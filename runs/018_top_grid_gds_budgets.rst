..
   ----------------------------------------------------------------------------
   018_top_grid_gds_budgets.rst  Top grid, GDS merge and port budgets
   ----------------------------------------------------------------------------

===================================================
Run 018: the top's grid, GDS merge and port budgets
===================================================

1 Cause
=======

The top's whole sign-off in run 017 failed three checks. Each was traced to
its cause before any change.

* **Static drop, 60.7 mV (8.7%).** ``scripts/ir_split.py`` follows the path
  of least drop through the command's own segment currents (VDD.current.csv)
  from the bumps to the worst M6 pin node of each partition, pricing each
  segment from the command's resistances and the grid's widths and cut
  counts. Its total for u_cluster_3, 59.6 mV, matches the reported 60.7 mV.
  The split showed two causes. The analysis joins a hardened block's supply
  pin shapes to one node at each shape's centre, so each partition's 0.231 A
  was drawn along its vertical centre line (17.4 mV in M6, running along the
  straps to that line). The M8 and M9 mesh, 1.6 um straps every 25 um, then
  carried that line load 25 um sideways (32.4 mV in M8).

  ::

     VDD: drop along the path of least drop, mV
     instance        node (um)    feed   M9   V8    M8   V7   M7   V6    M6  total
     u_cluster_3  (330.3, 31.0)    3.2  0.0  0.1  32.4  0.1  4.4  2.0  17.4   59.6
     u_cluster_2  (106.9, 25.6)    1.2  0.0  0.0  14.6  0.0  5.7  0.5  27.1   49.3

* **LVS, "meq_cluster is not drawn as in its library".** A layer-by-layer XOR
  of the partition cell in the top's GDS against the partition's own GDS, and
  then cell by cell, found one difference: the via cell
  ``VIA_VIA56_2_2_66_58`` exists in both with the same name and a different M6
  enclosure (0.72 um against 0.51 um). The stream-out merge reads the
  partition's GDS into the top's layout and joins cells of equal names, so
  the partition received the top's via (0.005 um2 of M6 more in that cell).
  The same merge also drew every standard cell twice (an INVx1 with 104
  shapes against 52), which no check reported.

* **Setup at SS, -2.0 ps at four sample pin endpoints**, where the flow's
  timer read +2.9 ps. The constraints set each port budget from the register
  nearest the mean clock arrival, found when they are read. Sign-off reads the
  extracted wires first and the constraints after, while the routed repair
  and the flow's reports read the constraints first, so they chose another
  register and read 4.9 ps more setup and 0.7 ps less hold.

2 Fix
=====

* The partition's supply pins are written in pieces of the strap pitch in the
  final stage (1,989 pieces of 5.37 um a rail), so the current enters along
  the straps. The metal is unchanged.
* The top's M8 and M9 straps are 2.0 um, the widest the rules allow, every
  10 um for each rail, in place of 1.6 um every 25 um. Each bump feeds its
  strap at 10 points of 1.6 um along its 16 um pad, in place of 3. The
  derivation is in the specification's power-grid section, and its review
  added cases 16 to 19 to the design review: the analysis's join of 1,989
  pieces reads near the mean drop of the pins, so the grid is sized for the
  worst pin under a uniform load, 6.3 mV by ``scripts/mesh_drop.py`` and the
  formulas there.
* The top streams with the partition cell empty, and
  ``flow/scripts/merge_gds.py`` places the partition's GDS unchanged, renames
  the top's differing cells (here the top's ``VIA_VIA56_2_2_66_58``) and
  compares the merged partition with its GDS cell by cell.
* The top's routed repair reads the constraints again after every SPEF
  (``flow/scripts/route_budgets.tcl``) and keeps 4 ps of setup, and the
  flow's timing reports read the wires before the constraints.

3 Results
=========

The partition's final stage was rerun with the pin pieces and signed off
again, whole and alone. Two earlier attempts at that run were stopped by the
machine's memory, with other large jobs beside them; a sign-off run of the
partition takes up to 39 GB, so runs are now made one at a time with nothing
large beside them. The top was rebuilt in an empty folder, once with
the new grid and routed setup margins of 8 and 6 ps (FF hold -4.6 ps by the
flow's reports, which then still read the constraints first) and once with
the port budgets read after the wires, which is the layout signed off here.

.. table:: Figures before and after

   ===================================  ======================  ======================
   Figure                               Run 017                 Run 018
   ===================================  ======================  ======================
   Partition sign-off                   SIGNOFF PASS, 27        SIGNOFF PASS, 28
   Partition drop (own pins)            0.37%                   0.37%
   Top static drop, VDD                 8.68% (60.7 mV)         1.14% (7.96 mV)
   Top static drop, VSS                 8.53% (59.7 mV)         1.38% (9.68 mV)
   Top LVS                              gds/cells fails         passes
   Top setup, func, SS, flow            +2.9 ps                 +4.3 ps
   Top setup, func, SS, sign-off        -2.0 ps (TNS -4.4)      +2.7 ps
   Top hold, func, FF, flow             +2.4 ps                 +0.7 ps
   Top hold, func, FF, sign-off         +3.1 ps                 +0.1 ps
   Flat setup, func, SS                 -0.5 ps (TNS -2.3)      +4.3 ps
   Flat hold, func, FF                  +3.7 ps                 +0.7 ps
   Skew across the hierarchy, SS / FF   118.7 / 117.4 ps        120.2 / 114.3 ps
   Skew within a partition, SS / FF     26.6 / 18.8 ps          26.6 / 18.8 ps
   Top cells, SLVT share                68,267, 18.0%           67,337, 17.1%
   Top trunk on M6-M7                   98.8%                   99.1%
   Top GDS                              303 MB                  90 MB streamed, merged
   ===================================  ======================  ======================

Lines from the top's sign-off (the first whole run on this layout)::

   PASS  slack        60 of 60 items passed, 233 s
   PASS  gatesim      18 of 18 items passed, 417 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  routing      6 of 6 items passed, 1528 s
   FAIL  ir           2 of 3 items passed, 1914 s
           fail pending/*: nothing fails under the pending row meq_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 1260 points of power.sources; VSS at the 1040 points of power.sources
   FAIL  lvs          7 of 8 items passed, 1930 s
           fail pending/*: nothing fails under the pending row meq_top:lvs: remove the row
           note: traced to their pins, and not checked inside: meq_cluster

That run still listed the drop and LVS as pending, and the command failed
both for the rows alone. It was stopped, the rows removed, and the whole run
made again (Section 4). The worst drop of that run lies in the strip beside
the weight macros (256.4, 391.2 um); ``scripts/ir_split.py`` reads 2.5 to
3.5 mV from the bumps to the partitions' pin node, which the analysis joins
over all 1,989 pieces (design review, case 16). The merge reported::

   merge_gds: the top's VIA_VIA56_2_2_66_58 differs from the block's and is renamed meq_top_VIA_VIA56_2_2_66_58
   merge_gds: meq_cluster in .../6_1_merged.gds is drawn as in .../meq_cluster/.../6_1_merged.gds

Flat timing meets setup and hold in every mode at both corners. Skew across
the hierarchy at SS reads 120.2 ps against 120 ps and is listed in
``signoff/pending``: the top's registers span 367.1 to 383.9 ps, the west
partitions 450.4 to 477.1 ps and the east ones 460.4 to 487.3 ps (flat,
without derates). The east partitions' feed runs 23 um further past the
weight macros and arrives 10 ps later, and the top's register delay of four
BUFx4 left the offset at 93.4 ps.

4 Top sign-off
==============

The whole run with the rows removed, with ``--record``, ended SIGNOFF PASS
with 29 checks, and wrote the top's figures into ``runs/signoff.csv``. Its
DRC, never seen to end before, ran the deck on 616 of the die's 3,080
windows in 65 minutes and found no marker outside the rules that stock
blocks break. The partition's whole run, made first on its rebuilt final
stage, ended SIGNOFF PASS with 28 checks.

::

   PASS  slack        60 of 60 items passed, 233 s
   PASS  ir           2 of 2 items passed, 1887 s
           note: static, with ideal supplies: VDD at the 1260 points of power.sources; VSS at the 1040 points of power.sources
   PASS  lvs          7 of 7 items passed, 1933 s
           note: traced to their pins, and not checked inside: meq_cluster
   PASS  drc          3 of 3 items passed, 3897 s
           note: the deck ran on 616 of the die's 3080 windows; --seed draws others
           note: 465603 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top figures from sign-off

   ============================  ======================================
   Figure                        Value
   ============================  ======================================
   Die, core                     305,685 um2, 303,235 um2
   Cells placed                  67,337, 8,731.7 um2
   Setup, func, SS / TT / FF     +2.7 / +73.3 / +106.2 ps
   Hold, func, SS / TT / FF      +12.6 / +4.0 / +0.1 ps
   Setup, shift and capture, SS  +3105.1 ps
   Hold, shift and capture, FF   +0.1 ps
   Clock latency, skew, slew     376.6 ps, 16.0 ps, 23.0 ps (SS)
   Static drop                   1.38% (9.68 mV), limit 2.5%
   Power, workload               708.5 mW with the partitions
   Lines, branches covered       99.3%, 98.3%
   Mutants caught                96.7%, control 90%
   Cells at all levels           476,766
   ============================  ======================================

The top's hold of +0.1 ps at FF on the sample pin registers is the margin
that the sample windows leave (run 019 gives their cause).

5 Hand-off
==========

``make handoff RELEASE_RUN=018`` wrote both levels' views from these
layouts, and ``make release-reports port-comparison`` the derated reports
and the comparison of the top's view with its layout. The manifest lists 58
files: for each level 11 views, 12 derated reports and its trunk layers, with
the top's port comparison and the logs of its three views, and 6 flat
reports. The derated reports
give, setup at SS and hold at FF in the functional mode: partition +13.3 ps
and +9.7 ps, top +4.3 ps and +0.7 ps, flat +4.3 ps and +0.7 ps. The top's
view is within 4.1 ps of its layout at every port group with the grade's
cell derates applied; alone, its clock-to-output arcs are up to 68.0 ps
early at SS, since they carry no derates::

   Register port out   clock to output, late   slow              781.5      778.5        +4.1 ps at reg_read_data[15]
   Register port out   clock to output, late   slow, view alone  710.5      778.5        -68.0 ps at reg_read_data[22]
   PASS every port figure of the view within 5 ps of the layout

6 Not done
==========

* The skew across the hierarchy at SS (120.2 ps) is open; a balanced feed
  was not tried.
* Release 1.0 (``signoff run --release`` from a clean checkout) was not run.
* The landing checks were not run on a clean checkout of this commit before
  landing.
