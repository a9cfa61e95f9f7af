..
   ----------------------------------------------------------------------------
   026_clock_slew.rst  Release 1.2.1: clock pins within the 40 ps limit
   ----------------------------------------------------------------------------

=========================================================
Run 026: release 1.2.1, clock pins within the 40 ps limit
=========================================================

1 Cause
=======

The grade limits every clock pin to 40 ps of transition, and the
constraints set it (``set_max_transition 40 -clock_path``). Release 1.2's
layout broke it at 19 partition pins at SS and at 6 top pins at SS, 2 at TT
and 1 at FF, in every mode. Sign-off's electrical check passed the same
layout, because it holds every pin to the 70 ps data limit and no clock pin
to the clock-path limit::

   pass slew/func/SS: 0 pins over; worst rebuffer87953/A 0.06147 ns (at most 0.07)

The project's new slew check (``make slew-check``) extracts each level's
final DEF with OpenROAD, the kit's rules and the platform's cut resistances,
as sign-off extracts it, and times every mode at each corner. On release
1.2's layout it fails as it should, pin for pin as the misses were reported::

   FAIL meq_cluster func slow: 19 pins over their slew limit, 19 on clock nets; worst clock pin clkbuf_leaf_9__026169_/A at 41.45 ps
   FAIL meq_top func slow: 6 pins over their slew limit, 6 on clock nets; worst clock pin clkbuf_1_0_0_clk_reg/A at 52.20 ps
   FAIL meq_top func typical: 2 pins over their slew limit, 2 on clock nets; worst clock pin clkbuf_1_0_0_clk_reg/A at 48.59 ps
   FAIL meq_top func fast: 1 pins over their slew limit, 1 on clock nets; worst clock pin clkbuf_1_0_0_clk_reg/A at 47.49 ps

Two causes lie behind them.

* In the partition, the pins are the inputs of leaf buffers on six nets of
  gated branches, each driven by a BUFx12f or BUFx16f with ten loads over
  27 to 40 um. The tree builder aims its nets at the constraints' limit on
  estimated wires, and the routed nets read 1 to 2 ps over it in both
  extractions (41.45 ps in sign-off's, 42.09 ps in the router's).
* At the top, clk_reg's tree runs from its pin on the north edge to the
  register block with its first cells 95, 88 and 66 um apart. The router's
  own extraction read 39.5 ps at the end of the 95 um net, and OpenROAD's
  52.2 ps: it lumps the long straight run into one resistor of 1,179 ohm
  with the neighbours' coupling at its far end, and has 15% more
  capacitance. The top's clk nets with up to 84 um between cells stayed
  within the limit, and two loads of one 49 um net with seven loads read
  42.1 ps.

2 Fix
=====

* The partition's tree is aimed at 34 ps (``flow/scripts/cts_pre.tcl``,
  ``MEQ_CLOCK_SLEW_AIM``). The constraints are read again after the tree,
  so repair and sign-off keep the grade's 40 ps. The tree came out with
  1,449 buffers in 13 levels, against 1,527 in 12.
* An SRAM's feed buffer stands halfway to the SRAM's own buffer where the
  driver above the nearest leaf lies more than 40 um from it
  (``flow/scripts/clock.tcl``). A 65 um feed had read 40.57 ps.
* Each net of clk_reg's tree at the top with at most two loads, one of them
  more than 50 um from the driver, gets a repeater of the driver's master
  halfway (``flow/meq_top/cts_post.tcl``); six were placed. Every register
  below such a net moves by the same delay.
* After routing, a tree driver whose loads read over 37 ps in the router's
  extraction steps up one size in its own flavour, and the touched nets are
  routed again on the trunk layers (``flow/scripts/route_eco.tcl``). In run
  026 this resized three buffers in the partition and none at the top.
* The top's tree keeps the 40 ps aim, which builds the same tree as release
  1.2.

.. table:: Layouts tried

   ======  ===================================================  =======================================
   Run     Change                                               Result
   ======  ===================================================  =======================================
   026a    Routed driver steps alone, at 37 ps                  partition: 16 pins over at SS in the
                                                                router's extraction (45.11 ps); larger
                                                                drivers loaded the nets above them
   026b    Partition's tree aimed at 34 ps                      partition: 1 pin over, an SRAM feed of
                                                                65 um (40.57 ps)
   026c    026b, BUFx16f feeds, routed steps at 34 ps           the feed read 39.1 ps in the router's
                                                                extraction with BUFx24; partition setup
                                                                -165.6 ps at an SRAM address pin after
                                                                the data slew repair; not kept
   026d    Feed halfway; top tree cells at most 50 um apart     slew passes (34.70 ps at the top); the
           (``-distance_between_buffers``)                      top's tree grew from 9 to 14 levels and
                                                                sign-off's setup read -3.4 ps at SS
   026e    clk_reg repeaters in place of the distance; top's    top flow setup -2.5 ps at SS and hold
           tree aimed at 34 ps                                  -1.6 ps at FF: 136 more buffers and
                                                                10 ps more latency closed the sample
                                                                inputs' window
   026     026e with the top's tree aimed at 40 ps              kept (Section 3)
   ======  ===================================================  =======================================

3 Results
=========

The kept layout was signed off in one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record RELEASE_RUN=026`` in a checkout of commit
``8f2f4c9`` whose build folder held that commit's flow, so no stage ran
again. It was not a clean checkout, and not under the release bars. It
started at 12:23 and the hand-off's port comparison ended at 14:33.
Lines of its log::

   SIGNOFF PASS meq_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.003254 ns (at least 0), u_cluster_3/est_ready to u_estimate_router.room[3]$_DFF_P_/D; 1 of 18124 endpoints miss
   SIGNOFF FAIL meq_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS meq_cluster func slow: 0 pins over their slew limit, 0 on clock nets; worst clock pin sram_clock_buffer_3_feed/A at 35.44 ps
   PASS meq_top func slow: 0 pins over their slew limit, 0 on clock nets; worst clock pin clkbuf_4_1_0_clk_reg/A at 37.57 ps

.. table:: Release 1.2 against run 026

   ====================================  ==================  ==================
   Figure                                Release 1.2 (025)   Run 026
   ====================================  ==================  ==================
   Clock pins over 40 ps, partition      19 SS               0 (worst 35.44 ps)
   Clock pins over 40 ps, top            6 SS, 2 TT, 1 FF    0 (worst 37.57 ps)
   Partition setup SS, sign-off          +10.5 ps            +13.3 ps
   Partition hold FF, sign-off           +9.3 ps             +9.7 ps
   Partition drop                        0.34%               0.36%
   Partition tree latency, skew          298.2, 29.0 ps      299.5, 26.7 ps
   Top setup SS, sign-off                +2.5 ps             -3.25 ps
   Top hold FF, sign-off                 +1.85 ps            +1.37 ps
   Top drop                              1.10%               1.26%
   Top power, workload                   711.2 mW            712.1 mW
   Flat setup SS, hold FF                +4.4, +1.8 ps       +3.7, +2.0 ps
   Skew across the hierarchy SS, FF      117.5, 108.8 ps     116.2, 106.7 ps
   SLVT share, partition and top         24.0%, 18.2%        22.7%, 20.1%
   ====================================  ==================  ==================

The own checks of the same command passed: DEF hashes written, flat timing,
the hierarchy and target checks (channels 1.08 to 11.89 um), the slew check
in every mode at SS, TT and FF at both levels, the reset simulation, the
scan shift through 16 and 70 chains, and both levels proved equivalent. The
partition's placement equals release 1.2's (DEF ``ea6ff679``); the top's
moved, since the partition's views changed. The port comparison fails only
on the partition's scan outputs, up to 6.6 ps late at SS (``scan_out[15]``),
on the safe side, as listed in ``signoff/pending``.

The top's one miss is ``u_cluster_3/est_ready`` to
``u_estimate_router.room[3]``: 678 ps of the partition's clock-to-output
arc, five BUFx12f repeaters across the strip and an AND gate. The router's
extraction read +2.3 ps of setup on the same layout, and its last setup
repair runs only below 0 ps, so the path was left. It is listed in
``signoff/pending`` with its figure.

4 Not run or not met
====================

* The top does not sign off: setup at SS misses by 3.25 ps on one endpoint.
  A setup repair of the routed top to a margin over the router's
  extraction, and a whole sign-off after it, were not run in this session.
* No clean-checkout run and no run under the release bars were made for
  release 1.2.1.
* Sign-off's electrical check does not judge clock pins against the
  constraints' 40 ps limit, so ``make slew-check`` stands in for it; it is a
  ``tool:`` row of ``signoff/pending``.
* The route repair's driver steps read the router's own extraction, which
  reads long straight runs faster than sign-off's, so a later layout is
  held by the slew check alone.
