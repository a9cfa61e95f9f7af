..
   ----------------------------------------------------------------------------
   027_signoff_extraction.rst  Routed repair on sign-off's extraction
   ----------------------------------------------------------------------------

===============================================================
Runs 027 and 028: routed repair on sign-off's extraction
===============================================================

1 Cause
=======

Run 026 brought every clock pin within 40 ps, but its top failed sign-off
on one setup endpoint at SS::

   fail setup/func/SS: -0.003254 ns (at least 0), u_cluster_3/est_ready to u_estimate_router.room[3]$_DFF_P_/D; 1 of 18124 endpoints miss

The routed repair (``flow/scripts/route_eco.tcl``) read +2.3 ps on the same
path, and its last setup repair acts only below 0 ps, so the path was left.
Run 026's routed top was timed in one session with each of three
parasitics, the partition's slow view and the functional constraints.

.. table:: Run 026's top, one path under three extractions

   ==========================================  ===========  =========
   Parasitics                                  Path slack   Hold, SS
   ==========================================  ===========  =========
   Router's extraction, as the repair read it  +2.29 ps     11.80 ps
   The same with the platform's cut resistance +2.29 ps     11.80 ps
   OpenROAD's extraction of the final DEF      -3.24 ps     12.50 ps
   Sign-off                                    -3.25 ps     --
   ==========================================  ===========  =========

The cut resistance makes no difference, so the gap lies in how the two
extractions treat the wires. OpenROAD's reads the five BUFx12f stages across
the strip 3.8 ps slower, the launch clock 1.7 ps later and the capture clock
1.7 ps earlier. It is the same gap that let release 1.2's clock pins pass the
flow and fail the 40 ps limit (run 026).

Every judgement after routing used the router's extraction: the clock slew,
SLVT, hold, slew and setup steps of the routed repair, and the final
parasitics, which the partition's views, the hand-off, flat timing, the
derated reports and the slack check read. Timed on OpenROAD's extraction,
run 026's layout fails two of the project's own checks::

   final_setup_meq_top_func_slow                setup ps       -3.2  NOT LISTED
   error: skew_hierarchy_slow: skew ps of 121.1 misses <= 120 and is not in the pending list

where the router's extraction had given +2.2 ps and 116.2 ps.

2 Fix
=====

* The routed repair writes the routed DEF and reads back OpenROAD's
  extraction of it with the kit's rules and cut resistances
  (``flow/scripts/extract_def.tcl``, as ``make slew-check`` runs it), before
  its first judgement and after each reroute. Its setup repair gets a
  second round where the new routes still miss.
* The final stage replaces the router's ``6_final.spef`` with the same
  extraction of the final DEF, so that every later step reads what sign-off
  reads.

No margin was changed. The partition's routed figures on the new extraction
equal its sign-off figures of run 026 exactly (setup +13.3 ps at SS, hold
+9.7 ps at FF), where the router's extraction had read +8.7 ps of setup.

3 Run 027
=========

The flow of commit ``399795b`` ran on run 026's build: the partition was
routed again, and the top was laid out again from its floorplan, because
the partition's views changed. Both levels then ran the whole sign-off with
``--record``.

* The partition's repair found 18 data pins over 62 ps on the new
  extraction (26 on the old), which cost 9.2 ps of setup once their nets were
  routed again. Setup stayed positive, so no setup repair ran.
* The top's routed layout read +3.1 ps of setup and -3.1 ps of hold. The
  repair added 51 hold buffers and 10 flavour steps and ended at +1.8 ps and
  +1.5 ps.

.. table:: Before and after

   ===============================  ================  ================
   Figure                           Run 026           Run 027
   ===============================  ================  ================
   Partition setup, SS, sign-off    +13.3 ps          +4.1 ps
   Partition hold, FF, sign-off     +9.7 ps           +9.7 ps
   Top setup, SS, sign-off          -3.25 ps          +1.8 ps
   Top hold, FF, sign-off           +1.37 ps          +1.89 ps
   Top sign-off                     SIGNOFF FAIL      SIGNOFF PASS
   Flat setup SS / hold FF          +4.6 / +1.3 ps    +1.7 / +1.4 ps
   Skew across the hierarchy, SS    121.1 ps          114.2 ps
   Worst clock pin, SS              35.44 / 37.57 ps  35.44 / 37.14 ps
   Static drop, top                 1.26%             1.12%
   Power, top                       712.1 mW          712.1 mW
   ===============================  ================  ================

Run 026's flat figures in the table are timed on OpenROAD's extraction of
its final DEFs; worst clock pins are partition and top.
The flow's final reports give setup at SS within 0.1 ps of sign-off's at
both levels (+4.1 and +1.7 ps). The top's setup margin is thin, and it is
now judged on the extraction that sign-off makes.

4 Run 028
=========

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release RELEASE_RUN=028`` ran
from a clean clone of commit ``bd887d2`` with an empty build folder, from
18:00 to 20:04 beside ``make check`` on the same commit. Sign-off's last
lines under the release bars::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS meq_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and the top's slack and drop items::

   setup/func/SS 0.0018 ns (at least 0), smp_data[79] to u_distributor.pin_data[79]$_DFF_P_/D
   hold/func/FF 0.001885 ns (at least 0), smp_data[14] to u_distributor.pin_data[14]$_DFF_P_/D
   drop/VDD 0.96114 % (at most 2.5), 6.73 mV at sram_clock_buffer_2 (256.23, 391.23)
   drop/VSS 1.1194 % (at most 2.5), 7.84 mV at sram_clock_buffer_2 (256.23, 390.96)

``lock`` is not applicable outside the project's checkout; ``signoff lock``
passes in it. Every stage's DEF at both levels equals run 027's, so the
figures of run 027 are run 028's. The own checks of the command passed:
DEF hashes, flat timing (+1.7 ps setup at SS, +1.4 ps hold at FF), the
hierarchy check (114.2 and 106.5 ps), targets, the slew check in all 18
combinations (worst clock pin 35.44 ps in the partition and 37.14 ps at the
top), the reset simulation, the scan shift through 16 and 70 chains,
equivalence (EQUIVALENT at both levels) and the slack check. The command
exited 0.

The port comparison reports both levels open, each listed in the pending
list::

   meq_cluster  Scan out             clock to output, late  slow  +6.8 ps at scan_out[15]
   meq_top      Register port out    clock to output, late  slow  +5.4 ps at reg_read_data[8]

The top's register port outputs had passed at +4.9 ps in run 025 on the
router's extraction; OpenROAD's reads more wire in clk_reg's tree and in
the nets to the north edge, on which the view's 1.10 cell derate acts where
the layout's net derate is 1.05. The layout was not changed for it.

``make check`` on ``bd887d2`` gave 20 passed, 0 failed, in 66 minutes on the
shared machine.

Not run: a repair of the view's output arcs, and any change that puts
less wire inside them.
