..
   ----------------------------------------------------------------------------
   025_release_1_2_closure.rst  Release 1.2: hierarchy skew, placed setup, release
   ----------------------------------------------------------------------------

======================================================================
Run 025: release 1.2, skew across the hierarchy, placed setup, release
======================================================================

1 Cause
=======

Run 024 laid out release 1.2 and left two of the project's own checks open.

* The skew across the hierarchy read 126.5 ps at SS in flat timing against
  120 ps. The top's register delay brought the top's mean arrival 93 ps
  ahead of the partitions' mean, taken as the feed pins' mean plus the
  midpoint of the shortest and longest clock tree paths of the partition's
  view. Run 024's partition tree spreads 29.5 ps (26.6 ps in release 1.1),
  so its mean moved down against its latest registers, and the top's
  registers followed the mean: they arrived at 359.3 to 374.4 ps, 12 ps
  earlier than in release 1.1, while the partitions' latest stayed at
  485.8 ps.
* The top's placed setup read -138.2 ps against the -36 ps allowed at
  placement, on ``rst_n`` to ``out_valid``. Global placement puts the gate
  that holds ``out_valid`` low in reset near the reset's other loads, at x
  162 um, 275 um short of the east pin. The placed slew repair and
  rebuffering strung 15 BUFx6f about 19 um apart from the gate to the pin
  (373 ps at SS), and the setup repair then set that end apart as out of
  reach and took fewer steps on the others, which left the normalizer's
  reciprocal at -59.7 ps::

     [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.
     [INFO LPN-0116] The worst path runs from rst_n to out_valid, with slack -140.270.

A probe on run 024's placed top replaced the 15 buffers by a line of
repeaters from the gate to the pin, placed evenly and legalized:

.. table:: Repeater lines on run 024's placed top, rst_n to out_valid at SS

   ==================  =======  ===============================
   Repeater            Spacing  Slack
   ==================  =======  ===============================
   BUFx12f, SLVT       40 um    -74.1 ps
   BUFx16f, SLVT       40 um    -103.6 ps
   BUFx12f, SLVT       60 um    -25.4 ps
   BUFx16f, SLVT       60 um    -46.9 ps
   BUFx12f, SLVT       80 um    -28.8 ps
   BUFx16f, SLVT       80 um    -45.5 ps
   ==================  =======  ===============================

A second setup repair after the line, with the line left free, took the
path back to -45.3 ps.

2 Fix
=====

* The register delay now ends when the top's mean arrival comes the lead
  ahead of the partitions' latest register arrival at SS: the latest feed
  pin plus the longest clock tree path of the view. The skew across the
  hierarchy is then the lead plus the top's own spread below its mean, and
  no longer follows the partition's tree. A lead of 113 ps gave 122.9 ps of
  skew (run 025a), with the top's registers spread over 16.9 ps; the lead is
  107 ps.
* The top's own hook after the placed resize
  (``flow/meq_top/resize_post.tcl``) replaces the buffers between the
  reset gate and ``out_valid`` by seven BUFx12f repeaters 60 um apart, held
  as built while the setup repair runs.
* The later top registers narrow the sample inputs' window between setup at
  SS and hold at FF, where run 024 kept +4.6 ps and +1.2 ps at sign-off. The
  same hook puts SLVT scan flops behind the sample inputs (194 flops), whose
  shorter setup and hold times had given the flow's last flavour steps 2.9
  to 3.6 ps of setup and 0.4 to 1.0 ps of hold at these pins (run 021).
* The port comparison took the path from ``rst_n`` as the layout's
  clock-to-output figure of ``est_ready`` and ``out_valid``, since its bound
  puts it in a path group of its own ahead of the clock's (171.4 ps against
  the view's arc of 664.0 ps at SS). An output's figure now leaves out paths
  that start at a port other than a clock source.

The partition is unchanged from run 024.

3 Results
=========

Flow figures are from the final stage's reports of each run in the project's
build folder (eight threads), flat figures from ``make flat-timing``, and
the sign-off figures from the release run of Section 4.

.. table:: The top before and after

   ====================================  ===============  ===============  ===============
   Figure                                Run 024          Run 025a         Run 025
   ====================================  ===============  ===============  ===============
   Lead aimed at, reached (tree step)    93 on the mean   113 / 114.1      107 / 107.2
   Register delay                        79.0 ps          93.7 ps          97.5 ps
   Placed setup, func, SS                -138.2 ps        -31.0 ps         -35.4 ps
   Placed rst_n to out_valid             -138.2 ps        --               -28.0 ps
   Flow setup, func, SS                  +5.0 ps          +2.1 ps          +4.4 ps
   Flow hold, func, FF                   +2.1 ps          +1.9 ps          +1.8 ps
   Top registers, flat, SS               359.3 to 374.4   366.5 to 383.4   368.1 to 389.5
   Partitions' registers, flat, SS       449.1 to 485.8   452.6 to 489.4   447.2 to 485.6
   Skew across the hierarchy, SS         126.5 ps         122.9 ps         117.5 ps
   Skew across the hierarchy, FF         117.8 ps         109.9 ps         108.8 ps
   Sign-off slack check, setup SS        +4.6 ps          --               +2.5 ps
   Sign-off slack check, hold FF         +1.2 ps          --               +1.85 ps
   Cells, routed                         68,431           67,833           67,484
   SLVT share, routed repair             --               16.9%            18.1%
   ====================================  ===============  ===============  ===============

Run 025a is the lead change alone. The flat figures are without derates.
The placed slack of -35.4 ps is the normalizer's reciprocal
(``u_reciprocal.step_low[16]``); ``rst_n`` to ``out_valid`` is -28.0 ps.
Both lie within the -36 ps allowed, the reciprocal by 0.6 ps.

4 Release
=========

A first release run with ``SIGNOFF_FLAGS="--release --record"`` stopped
at once at both levels, since a release run compares its figures with the
record and never writes it::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The top's figures were then recorded on the same layout in the project's
build folder by a run of the checks that give them (placement, routing,
power, slack, constrained, exceptions, with gatesim and equiv). Its first
try stopped in the power check's gate-level flattening, because the new
repeaters had the names of their nets (``out_valid_line_1``), which a
Verilog netlist cannot hold; they were renamed and the top laid out again,
with the same figures. The power check run alone counts no partition power
and wrote 61.8 mW, the top's own, so the top's recorded power stays the
711.3 mW of run 024's whole run.

The release run was then one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
RELEASE_RUN=025`` in a clean clone of commit ``f736452`` with an empty build
folder. It rebuilt both levels, and every stage's DEF equals that of the
project's build folder; the partition's equals run 024's. Lines of its
log::

   PASS  mutants      2 of 2 items passed, 645 s           (partition)
   PASS  drc          3 of 3 items passed, 2176 s          (partition)
   PASS  clocks       15 of 15 items passed, 3942 s        (partition)
   SIGNOFF PASS meq_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  slack        60 of 60 items passed, 346 s         (top)
   PASS  ir           2 of 2 items passed, 2062 s          (top)
   PASS  drc          3 of 3 items passed, 3980 s          (top)
   PASS  record       20 of 20 items passed, 0 s           (top)
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. table:: Sign-off figures of the release run

   ===============================  ==================  ==================
   Figure                           Partition           Top
   ===============================  ==================  ==================
   Setup, func, SS                  +10.5 ps            +2.5 ps
   Hold, func, FF                   +9.3 ps             +1.85 ps
   Static drop, VDD                 0.34% (2.37 mV)     1.10% (7.70 mV)
   Static drop, VSS                 0.27% (1.91 mV)     1.05% (7.36 mV)
   Clock latency                    298.2 ps            378.2 ps
   Clock skew                       29.0 ps             21.7 ps
   Power, sustained workload        162.4 mW            711.2 mW (all)
   ===============================  ==================  ==================

The run started at 10:08 and ended at 12:47. ``lock`` is not applicable in a
clone outside the project's own checkout; it passes there. The own checks of
the same command passed: DEF hashes, flat timing (setup +4.4 ps at SS and hold
+1.8 ps at FF, skew across the hierarchy 117.5 ps and 108.8 ps), the
hierarchy and target checks, the reset simulation, the scan shift through 16
and 70 chains, both levels proved equivalent, and the slack check (placed
setup of the top -35.4 ps). The derated reports of the hand-off find the
top's functional setup at SS at +4.4 ps and hold at FF at +1.8 ps.

The port comparison on the release's views passes at the top, every port
within 4.9 ps of its layout (``reg_read_data[23]`` late at SS), and fails at
the partition only on its scan outputs, up to 6.2 ps late at SS and 5.4 ps at
FF (``scan_out[12]``), on the safe side, which ``signoff/pending`` lists.
Before the comparison's fix the top failed on ``est_ready`` and
``out_valid`` (Section 2)::

   slow est_ready clock to output, late: view 664.0 ps, layout 171.4 ps
   slow out_valid clock to output, late: view 722.9 ps, layout 346.0 ps

The partition's draw of mutants left six survivors, one of them not in the
test plan: ``meq_commit_buffer.sv:49``, the check that keeps a commit buffer
whose variances are still being reported from refilling, forced true, so the
buffer last reported stays blocked until the other one reports. A copy of
the sources with this mutant passed ``held_vector``, ``single_subband`` and
``full_stream`` at 16 lanes, so no run shows it yet.

5 Not run or not met
====================

* The survivor ``meq_commit_buffer.sv:49`` of the partition's draw has no
  test that kills it and is not yet in the test plan.
* The landing's ``make check`` was not run before landing; CI runs it.
* The top's placed setup keeps 0.6 ps within its bar, and the sample inputs'
  window +2.5 ps of setup and +1.85 ps of hold at sign-off.
