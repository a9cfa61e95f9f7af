=====================================
Mayhaw-MEQ interface and register map
=====================================

Mayhaw-MEQ takes the antenna samples of a 64-antenna array and the channel
estimates of eight layers, and returns one fused estimate and error variance
for each layer of each subcarrier. This document gives what is seen at the
ports of the top, ``meq_top``, and of the partition, ``meq_cluster``, and the
outcome wherever two requests can meet on one address or resource. The number
formats and the arithmetic are given in the design specification, Section 3.

1 Clocks and resets
===================

The design has two clock domains, listed in the table below.

.. table:: Clock domains

   ===========  ==========  =========================================================
   Clock        Period      Ports timed by it
   ===========  ==========  =========================================================
   clk          714 ps      ``smp_*``, ``est_*``, ``out_*``, every partition port
   clk_reg      20 ns       ``reg_*``
   ===========  ==========  =========================================================

The clocks are asynchronous to each other. In the test modes both run at
10 ns. Each reset is asserted asynchronously and released through a
synchronizer inside the level that uses it.

2 Top-level ports
=================

2.1 Port list
-------------

The ports of ``meq_top`` are listed below. Direction is seen from the design.

.. table:: Ports of meq_top

   ==================  =====  ======  ========  ==============================================
   Port                Dir    Width   Clock     Function
   ==================  =====  ======  ========  ==============================================
   clk                 in     1       --        Core clock
   rst_n               in     1       --        Core reset, active low
   clk_reg             in     1       --        Register port clock
   rst_reg_n           in     1       --        Register port reset, active low
   smp_valid           in     1       clk       A sample word is present
   smp_sos             in     1       clk       The word is word 0 of the first vector of a symbol
   smp_data            in     192     clk       Eight antennas, 12-bit I and Q each
   est_valid           in     1       clk       An estimate beat is present
   est_first           in     1       clk       The beat is beat 0 of a subband
   est_subband         in     8       clk       Subband index, read with the first beat
   est_data            in     96      clk       Four estimate entries, 12-bit I and Q each
   est_ready           out    1       clk       The beat is taken in this cycle if valid
   out_valid           out    1       clk       A fused layer is present
   out_sos             out    1       clk       Layer 0 of the first vector of a symbol
   out_layer           out    3       clk       Layer index, 0 to 7
   out_data            out    48      clk       Fused I, fused Q and fused variance
   reg_req             in     1       clk_reg   Register request
   reg_write           in     1       clk_reg   1 for a write, 0 for a read
   reg_address         in     6       clk_reg   Word address
   reg_write_data      in     32      clk_reg   Write data
   reg_ack             out    1       clk_reg   Request acknowledge
   reg_read_data       out    32      clk_reg   Read data, valid while reg_ack is high
   scan_en             in     1       --        Scan shift enable
   test_mode           in     1       --        Test mode: clock gates open, resets from pins
   scan_in             in     70      --        Scan chain inputs
   scan_out            out    70      --        Scan chain outputs
   ==================  =====  ======  ========  ==============================================

Every input is registered next to its pin in the first cycle, and every
output is driven from a register next to its pin. The test ports are held at
0 in the functional mode. Chains 0 to 63 pass through the four partitions
(chain 16c + i is chain i of partition c), and chains 64 to 69 are the top's
own; chains 64 to 68 are clocked by ``clk`` and chain 69 by ``clk_reg``.

2.2 Sample stream
-----------------

The sample stream is valid-only and is never stalled. A word holds eight
antennas, antenna j of the word at bits 24j to 24j + 23, with I in the lower
12 bits and Q in the upper 12. Word k of a vector holds antennas 8k to
8k + 7, and a vector is eight words. Words are counted on ``smp_valid``, so a
vector may have idle cycles between its words. ``smp_sos`` marks word 0 of the
first vector of a symbol, and the words that follow it are counted from
there.

The vectors of a symbol are numbered v = 0, 1, 2 and so on, one for each
subcarrier, carrier 0 first. With N0 = 12 RB0 and N1 = 12 RB1 subcarriers
(register ``CARRIER``), vector v belongs to the subband below.

.. table:: Subband of vector v

   ==========================  =======================  ===============================
   Vector                      Subband                  Action
   ==========================  =======================  ===============================
   v < N0                      floor(v / 48)            Filtered and fused
   N0 <= v < N0 + N1           69 + floor((v - N0)/48)  Filtered and fused
   v >= N0 + N1                --                       Dropped, counted in FRAMING
   ==========================  =======================  ===============================

The input contract has three rules, and the design's response to each
breach is stated with it.

1. A vector is complete when its word 7 arrives. A vector completed less than
   128/L cycles (8 cycles at 16 lanes) after the previous completed vector is
   an overrun. It is dropped whole and counted in ``OVERRUN``; the vectors
   after it keep their numbers. A vector beyond N0 + N1 is counted in
   ``FRAMING`` alone, even when it is also an overrun.
2. ``smp_sos`` on a word that is not word 0 ends the vector in progress. The
   partial vector is dropped and counted in ``FRAMING``, and the word starts a
   new symbol at word 0.
3. After ``rst_n`` is released, and whenever the core holds no valid
   configuration, words are dropped until a word with ``smp_sos`` arrives.

2.3 Estimate link
-----------------

The estimate link is a valid/ready link. A beat is transferred in a cycle
where ``est_valid`` and ``est_ready`` are both high; ``est_valid`` and the
beat must then stay until it is taken. A subband is 128 beats. Beat b holds
entries 4b to 4b + 3, entry i of the beat at bits 24i to 24i + 23 with I in
the lower 12 bits. Entry e is antenna floor(e / 8) and layer e mod 8, so
partition c receives beats 32c to 32c + 31.

``est_first`` marks beat 0, and ``est_subband`` is read with it. The rules
below cover the cases where the link breaks its contract.

.. table:: Estimate link cases

   ===================================================================  ===============================================
   Case                                                                 Outcome
   ===================================================================  ===============================================
   est_first on beat 0 of a subband                                     The subband is received
   est_first on beats 1 to 127 of a subband                             The partial subband is discarded and counted in
                                                                        ``LINK``; the beat starts a new subband
   est_subband of 138 or more                                           All 128 beats are taken and dropped, and the
                                                                        subband is counted in ``LINK``
   beats without a first beat, after reset or after a complete subband  Taken and dropped until a beat with est_first,
                                                                        not counted
   rst_n asserted                                                       est_ready is low
   after rst_n is released                                              est_ready stays low until the core holds a valid
                                                                        configuration
   ===================================================================  ===============================================

``est_ready`` falls when the partition that owns the next beat has no free
staging slot, and for one cycle within the first four after the last beat
of each subband, in which the partitions close it. A cut can cost one such
cycle as well, and a subband of an invalid index costs none. Otherwise the
design takes every beat at full rate, so a subband takes 129 cycles of the
link. The regularization rho of a subband is the core's value in the cycle
where its first beat is taken; later changes of ``RHO`` do not touch a
subband that is already on its way.

2.4 Fused output
----------------

For each complete vector the design sends eight layers in eight consecutive
cycles at 16 lanes, one every 16/L cycles at L lanes, with ``out_layer``
counting 0 to 7. The word holds fused I at bits 15 to 0, fused Q at 31 to 16
and the fused variance at 47 to 32. ``out_sos`` is high with layer 0 of
vector 0 of a symbol. Vectors leave in arrival order.

The last layer of a vector leaves at most 20 + 128/L cycles after the last
word of the vector enters (28 cycles at 16 lanes). A vector whose subband
holds no committed filter leaves with I and Q of 0 and a variance of 0xFFFF.
So does a vector of a subband whose weights were computed with ``FUSION`` at
0 (design specification, Section 3.8).

2.5 Channel updates and commits
-------------------------------

Each subband's filters are replaced in place, and the replacement is atomic.
Every vector leaves with all eight layers, at all four partitions and in the
fusion weights, computed from one channel update of its subband: either the
last one committed before the vector or a later one, never a mixture. Once a
vector shows an update, no later vector of that subband shows an older one.

An update commits without waiting for any event of the sample stream. With
samples flowing back to back, a full update of 138 subbands is committed
within 50,000 cycles of its first beat, if the link delivers beats at full
rate. With no samples flowing and no other subband on its way, a subband is
committed at most 2,000 cycles after its last beat is taken.

2.6 Register port
-----------------

The register port is a four-phase request/acknowledge port in the ``clk_reg``
domain. The requester raises ``reg_req`` with ``reg_write``,
``reg_address`` and ``reg_write_data`` stable, and holds them until
``reg_ack`` rises. It then lowers ``reg_req``, and the design lowers
``reg_ack`` after it. ``reg_read_data`` holds the read value while
``reg_ack`` is high and is 0 otherwise and for a write. Requests are served
one at a time in the order given, so two requests on one register take
effect in that order, and a read after a write returns the written value.

3 Register map
==============

The registers are listed below. Addresses are word addresses. A write to a
read-only or unmapped address is acknowledged and has no effect; an unmapped
address reads 0.

.. table:: Registers

   =======  ========  ====  ==========  ========================================================
   Address  Name      Type  Reset       Fields
   =======  ========  ====  ==========  ========================================================
   0x00     IDENTITY  RO    0x4D455102  Design identity and version (0x4D455101 in releases
                                        1.0 and 1.0.1)
   0x01     RHO       RW    0x00000100  [15:0] regularization rho, unsigned, value / 2^16
   0x02     CARRIER   RW    0x01110111  [8:0] RB0, resource blocks of carrier 0 (1 to 273);
                                        [24:16] RB1, of carrier 1 (0 to 273, 0 turns it off)
   0x03     STATUS    RO    --          [0] a configuration change has not yet reached the core;
                                        [1] the core is in reset; [2] the core holds a valid
                                        configuration
   0x04     OVERRUN   RO    0           [15:0] vectors dropped as overruns, saturating
   0x05     FRAMING   RO    0           [15:0] vectors dropped for framing, saturating
   0x06     LINK      RO    0           [15:0] estimate subbands dropped, saturating
   0x07     COMMITS   RO    0           [15:0] subband commits, wrapping
   0x08     FUSION    RW    0x0000000F  [3:0] partition c takes part in the fusion when bit c
                                        is set
   =======  ========  ====  ==========  ========================================================

Bits outside the fields read 0, and writes to them are not stored. A write
to ``CARRIER`` stores RB0 clamped to 1 to 273 and RB1 clamped to 0 to
273, and reads return the stored values. The counters at 0x04 to 0x07 live in
the core and are cleared by ``rst_n``; they read 0 while the core is in reset.

``FUSION`` is present in release 1.1 and later. In releases 1.0 and 1.0.1
address 0x08 is unmapped, so it reads 0 and a write to it has no effect, and
a host can tell the releases apart by ``IDENTITY``. A read of ``FUSION``
returns the value last written, which subbands committed before the write do
not yet use (Section 3.1).

3.1 Configuration in traffic
----------------------------

Every write to ``RHO``, ``CARRIER`` or ``FUSION`` sends the whole
configuration (RHO, CARRIER and FUSION) to the core through a handshake
synchronizer, and ``STATUS[0]`` is high until the core has it. A write
reaches the core only after ``reg_ack`` has risen, so a subband whose first
beat is taken before the acknowledge uses the earlier value. Writes that
come faster than the crossing are merged, and the core ends with the last
values written. The core uses a new rho for every subband whose first beat
is taken after the configuration arrives. A new carrier configuration takes
effect at the next ``smp_sos``, so a symbol is always numbered with one
configuration.

The core takes the partition enable once for each subband, in the cycle in
which the normalizer starts that subband's weights, and keeps it until the
last of the subband's eight weight entries is computed. A new enable
therefore reaches a subband with its next channel update. Subbands already
committed keep their weights, and so does a subband whose weights are being
computed or wait for their commit when the enable arrives. Every vector
leaves with its eight layers computed from one channel update and one enable
value, so the rules of Section 2.5 hold with the enable as well.

4 Reset of one domain
=====================

Each reset acts on its own domain alone. The configuration is RHO, CARRIER
and, in release 1.1, FUSION, and each reset treats the three alike. The
table gives what the other domain sees.

.. table:: Reset of one domain

   ===================  ================================================  ================================================
   Event                Core domain (clk)                                 Register domain (clk_reg)
   ===================  ================================================  ================================================
   rst_n asserted       est_ready and out_valid low; samples dropped;     Unchanged; STATUS[1] rises; counters read 0
                        valid bits, slots, counters and the core's copy
                        of the configuration cleared
   rst_n released       Samples dropped until the configuration has       Sends the whole configuration again without
                        arrived and then until smp_sos; est_ready low     a request
                        until the configuration has arrived
   rst_reg_n asserted   Unchanged; keeps its configuration                reg_ack low; registers at their reset values
                                                                          (FUSION 0xF)
   rst_reg_n released   Takes the reset values as a configuration change  A request in the first cycle is served
   ===================  ================================================  ================================================

A request that is waiting for a core counter when ``rst_n`` is asserted
completes with 0, or with the count captured before the reset if the core
had already answered it. No port takes a transfer while the logic behind it
is in reset.

``rst_n`` clears the core's copy of the enable with the rest of its
configuration, and at release the register domain sends the stored
``FUSION`` value again. No weights are computed from the cleared enable,
because the core takes no estimate beat before it holds a valid
configuration.

A reset of the register domain alone enables every partition again for a
short window. At release the reset values cross to the core first, so a
``FUSION`` write in the first ``clk_reg`` cycle after release reaches the
core one handshake later, about 5 to 7 ``clk_reg`` cycles (some 140 to 200
core cycles). Subbands whose weights start in that window are computed with
``FUSION`` at 0xF and keep those weights until their next update. The
integration datasheet, Section 4.1, gives what the host does about it.

5 Partition ports
=================

5.1 Port list
-------------

Partition ``meq_cluster`` is placed four times as ``u_cluster_0`` to
``u_cluster_3``. Its ports are listed below; every one is registered next to
its pin inside the partition.

.. table:: Ports of meq_cluster

   ==============  =====  ======  ==================================================================
   Port            Dir    Width   Function
   ==============  =====  ======  ==================================================================
   clk             in     1       Core clock
   rst_n           in     1       Reset, active low, synchronized inside
   smp_valid       in     1       One of the partition's two sample words is present
   smp_word        in     1       0 for word 2c (antennas 0 to 7), 1 for word 2c + 1
   smp_data        in     192     Sample word
   smp_start       in     1       Start filtering the vector whose words were given
   smp_subband     in     8       Subband of the vector, with smp_start
   est_valid       in     1       An estimate beat of the partition is present
   est_first       in     1       First of the partition's 32 beats of a subband
   est_subband     in     8       Subband index, with est_first
   est_rho         in     16      Regularization of the subband, with est_first
   est_data        in     96      Estimate beat
   est_complete    in     1       The open subband is complete at all partitions; solve it
   est_discard     in     1       Discard the open subband
   est_ready       out    1       A free staging slot for a whole subband
   cmt_valid       in     1       Commit a solved subband
   cmt_subband     in     8       Subband to commit
   loc_valid       out    1       A local estimate is present
   loc_layer       out    3       Its layer
   loc_data        out    32      Local I at bits 15 to 0, local Q at 31 to 16
   var_valid       out    1       A variance of a solved subband is present
   var_subband     out    8       Its subband
   var_layer       out    3       Its layer
   var_data        out    16      Error variance
   scan_en         in     1       Scan shift enable
   test_mode       in     1       Test mode
   scan_in         in     16      Scan chain inputs
   scan_out        out    16      Scan chain outputs
   ==============  =====  ======  ==================================================================

5.2 Timing between the top and the partitions
---------------------------------------------

The top drives the four partitions in step, so that all four produce the same
layer in the same cycle. The rules below hold at the partition's pins.

.. table:: Partition port timing

   ===================  ====================================================================
   Item                 Rule
   ===================  ====================================================================
   Sample words         Each word arrives with smp_valid as the top receives it; smp_start
                        comes with the partition's second word or later, in the same cycle
                        at all four partitions, at least 128/L cycles after the previous one
   Local estimates      Layer u of a vector is at the pins exactly LOCAL_LATENCY + u * 16/L
                        cycles after its smp_start is, with LOCAL_LATENCY = 10
   Estimate beats       The top sends the first beat of a subband only while est_ready is
                        high; the 32 beats may then follow without a gap; est_complete or
                        est_discard follows the 32nd beat
   Variance reports     After est_complete the partition solves the subband and reports its
                        eight variances in eight consecutive cycles, in the order in which
                        subbands were completed
   Commits              cmt_valid is given only for a subband that the partition has
                        reported and not yet committed; the partition commits the oldest
                        such copy of that subband. Vectors whose smp_start comes in the
                        cycle of cmt_valid or earlier use the old filter, later ones the
                        new; the valid bit is set a cycle after cmt_valid is taken
   Commit placement     cmt_valid comes at least 2 x 128/L cycles after the last, and not
                        one or two cycles before an smp_start of the same subband that
                        follows the previous smp_start by exactly 128/L cycles (design
                        specification, Section 4)
   ===================  ====================================================================

A partition holds at most two solved subbands that are not committed. With
both held, its solver waits, and ``est_ready`` falls once its staging slots
are full.

5.3 Resource conflicts in a partition
-------------------------------------

The following table gives the outcome where two users meet on one memory or
resource inside the partition.

.. table:: Conflicts inside the partition

   ==================================  =================================================================
   Meeting                             Outcome
   ==================================  =================================================================
   Array read and commit write on one  The commit writes only macros that the array does not read in
   filter macro                        that cycle; every vector reads all old or all new words
   Commit of subband s while vectors   Each word is written after the vectors started up to the
   of s are being filtered             commit have read it and before later vectors read it
   Two solved copies of one subband    Committed oldest first, one commit each
   Estimate write, Gram read and       The staging macro serves one access a cycle: estimate writes
   solver read on the staging macro    first, then the Gram section, then the solver; none is lost
   Staging slots full                  est_ready is low; no beat is taken
   ==================================  =================================================================
