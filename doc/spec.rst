===============================
Mayhaw-MEQ design specification
===============================

Mayhaw-MEQ is the uplink massive-MIMO equalizer of a 64T64R radio baseband
chip. It equalizes eight layers from 64 antennas with the fully decentralized
(FD) architecture of "Decentralized Equalization with Feedforward
Architectures for Massive MU-MIMO" (Jeon, Li, Cavallaro, Studer), Sections
II-D and IV-A. The array is cut into four clusters of 16 antennas. Each
cluster is the hardened partition ``meq_cluster``, which forms a regularized
L-MMSE filter and an error variance for every layer from its own antennas
alone and filters its own samples. The top, ``meq_top``, distributes samples
and estimates and fuses the four local estimates with the inverse-error-
variance weights of Lemma 4 and Eq. (12) of that paper. The ports and
registers are given in the interface specification.

The design is built in ASAP7 at a long-life grade and runs at 1.40 GHz
(714 ps) at SS, 0.63 V and 100 C.

1 Rates and sizes
=================

The sizes below follow from two 100 MHz carriers at 30 kHz spacing and fix
the memory budgets.

.. table:: Rates and sizes

   ==========================  ==================================================================
   Item                        Value
   ==========================  ==================================================================
   Core period                 714 ps
   Lanes L                     8, set by LANES in the package; 16 also builds (Section 1.1)
   Vector time                 128/L cycles, 16 at 8 lanes
   Sample word                 8 antennas of 12-bit I and Q, 192 bits
   Vector                      8 words; partition c takes words 2c and 2c + 1
   Subband                     4 RB, 48 subcarriers; 69 per carrier, the last of 1 RB
   Subbands                    138, indices 0 to 68 on carrier 0 and 69 to 137 on carrier 1
   Estimate beat               4 entries of 24 bits, 96 bits; 128 beats a subband
   Vector rate needed          157 M/s over a slot, 183.5 M/s within a data symbol
   Vector rate at 16 lanes     175 M/s
   Vector rate at 8 lanes      87.5 M/s, one carrier
   ==========================  ==================================================================

Within a data symbol the upstream sends vectors back to back and catches up
in the pilot symbols, so the data lanes have no free cycles while data flows.
The Gram section and the solver therefore have their own multipliers.

1.1 Lane count
--------------

The lane count is the design's sizing parameter. Trial synthesis of the
partition gave about 135,000 cells at 16 lanes, against an estimate of
76,000, because the solver and its commit buffers take about 100,000 cells at
any lane count. Eight lanes come nearest the estimate, so the partition is
built with 8 lanes and the design carries one 100 MHz carrier at full rate.
The run records give the figures of each synthesis.

2 Partition meq_cluster
=======================

2.1 Units
---------

The partition contains the units below, in data-flow order.

.. table:: Units of the partition

   ==================  ============================  =================================================
   Unit                Module                        Function
   ==================  ============================  =================================================
   Sample buffer       meq_sample_buffer             Two vectors of 16 antennas, so that one fills
                                                     while the other is filtered
   Estimate stage      meq_estimate_stage            Five staging slots in one 64x256 macro
   Gram section        meq_gram                      Four complex 12 x 12 MACs forming G = H^H H
   LDL solver          meq_solver                    Factor, inverse, variances and filter, with the
                                                     pivot reciprocal meq_reciprocal
   Commit buffers      meq_commit_buffer             Two solved subbands of 2,688 bits in registers,
                                                     arranged by layer
   Filter store        meq_filter_store              Twelve 256x128 macros
   MAC array           meq_mac_array                 L data lanes and an adder tree
   Output stage        meq_output_stage              Rounding, saturation, invalid subbands
   Commit control      meq_commit_control            Valid bits and the copy into the filter store
   ==================  ============================  =================================================

2.2 Solver pipeline
-------------------

The solver is a pipeline of three stages, each holding one subband, so up to
three subbands are in the solver at once. This is the interleave that hides
the pivot reciprocal's loop: the factor stage needs 1/d_k before column k + 1,
and one subband's columns run back to back while the other two stages work on
other subbands.

.. table:: Solver stages

   =========  ============================================  ===================
   Stage      Work                                          Budget at 16 lanes
   =========  ============================================  ===================
   Factor     A = G + rho I, A = L D L^H, 1/d_k             at most 300 cycles
   Inverse    M = L^-1, P = A^-1 = M^H D^-1 M, mu, sigma^2  at most 300 cycles
   Filter     W = diag(1/mu) P H^H, 1,024 complex MACs      at most 300 cycles
   =========  ============================================  ===================

A full update of 138 subbands at 300 cycles a subband takes 41,400 cycles plus
the pipeline's fill, within the 50,000-cycle limit at any data traffic. The
Gram section takes about 200 cycles a subband, including the hand-over of A
to the factor stage.

2.3 Staging slots
-----------------

The 64x256 macro holds five slots of 3,072 bits (16 antennas x 8 layers x
24 bits), 12 words each. Slot k holds words 12k to 12k + 11, and antenna a's
eight entries lie at bits 192a to 192a + 191 of the slot's image. One slot
fills from the link, up to three are in the Gram section or the solver, and
one is kept for the filter stage, which reads H again. A slot is freed once
the filter stage has read its last word of H.

The partition takes its 32 beats of a subband only into a free slot. A new
first beat while a subband is open discards the open one, and so does
est_complete after fewer than 32 beats. Beats with no open subband are
dropped. est_ready is high while any slot is free; the top sends a
partition's first beat only then, and the round trip of est_ready is far
shorter than the 96 beats between two first beats of one partition.

2.4 Commit buffers
------------------

A solved subband waits in one of two commit buffers, each the 2,688-bit image
of its 21 filter-store words, until the top commits it. Arranging the image
by layer in registers lets a commit copy 21 words within two vector times; the
staging macro could deliver only 2,048 bits in 8 cycles, in antenna order.
Two buffers let the solver finish the next subband while one waits for its
weights and its commit (Section 4).

2.5 Filter store
----------------

The store holds the 2,688-bit image of each of the 138 subbands, laid
round-robin over twelve macros.

.. table:: Filter store capacity

   ========================  ===================================
   Item                      Value
   ========================  ===================================
   Coefficients a subband    8 layers x 16 antennas x 20 bits = 2,560
   Variances a subband       8 x 16 bits = 128
   Words a subband           21 of 128 bits
   Words for 138 subbands    2,898 of 3,072 (94.3%)
   ========================  ===================================

Word w of subband s is global word g = 21s + w, stored in macro g mod 12 at
address floor(g / 12). Coefficient f = 16u + a (layer u, antenna a) lies at
bits 20f to 20f + 19 of the 2,560-bit field formed by words 0 to 19 (word w
holds bits 128w to 128w + 127), I in the lower 10 bits, so some
coefficients straddle two words. Word 20 holds
the variance of layer u at bits 16u to 16u + 15. A layer needs 320 bits, so
the array reads three macros a cycle.

2.6 Latency in the partition
----------------------------

Layer 0 of a vector leaves the partition's pins LOCAL_LATENCY = 10 cycles
after smp_start reaches them, and layer u 16/L cycles after layer u - 1. A
word 0 that arrives in the same cycle as smp_start belongs to the next
vector.

2.7 Commits in the partition
----------------------------

A commit at the pins is taken by the input register in cycle C. The valid
bit of its subband is set at C + 1, and the 21 words are written from C + 1
on three write lanes (one for each word index modulo 3), each word after the
old vector of the subband has read it and each lane avoiding the macro that
the array reads in that cycle (Section 4). The copy ends by C + 16 at 8 lanes
and C + 11 at 16 lanes, and the buffer is released a cycle later. Commits
come at least 2 x 128/L cycles apart. A commit of a subband that no buffer
holds is ignored.

3 Number formats and arithmetic
===============================

3.1 Notation
------------

Every value is an integer. The formats below give the scale, value = integer
x 2^-F. For a shift n of at least 1, rnd(x, n) = floor((x + 2^(n-1)) / 2^n),
and sat(x, w) clamps x to the signed range of w bits. A complex value is a
pair of integers, and rnd and sat act on each part. Sums are exact; each is
rounded once, after its last term, so their order is free.

.. table:: Number formats

   ========================  ========  ===================  =====================================
   Quantity                  Bits      Scale 2^-F           Note
   ========================  ========  ===================  =====================================
   Sample y, estimate h      12 + 12   F = 11               Signed I and Q
   rho                       16        F = 16               Unsigned, below 1
   Gram entry G              29 + 29   F = 22               Exact
   A, U (factor)             18 + 18   F = 16
   L, M (unit triangles)     18 + 18   F = 14
   Pivot d                   18        F = 16               At least 1
   V = D^-1 M                20 + 20   F = 12
   P = A^-1                  20 + 20   F = 10
   t = rho P_uu, mu          17        F = 16               Unsigned
   1/mu                      23        F = 12               Unsigned
   R' = P H^H                24 + 24   F = 14
   Filter W                  10 + 10   F = 7
   Variance                  16        F = 12               Unsigned, 1 to 0xFFFF
   Local estimate            16 + 16   F = 12
   Weight nu                 12        F = 11               Unsigned, at most 2048
   Inverse variance I        29        F = 16               Unsigned
   Fused estimate            16 + 16   F = 12
   ========================  ========  ===================  =====================================

The formats assume estimates scaled so that an entry has an rms of 1/8, as
for a Rayleigh channel of variance 1/B with B = 64, and symbols of unit
energy. Values outside the formats saturate, except that conj is exact and
is not saturated.

3.2 Reciprocal
--------------

One reciprocal serves the pivots, 1/mu and the fusion weights. For an integer
x of 1 to 2^17 - 1, recip(x) gives a shift e and a mantissa m:

- e = 16 - floor(log2 x), so that x 2^e lies in [2^16, 2^17);
- m = min(floor(2^33 / (x 2^e)), 2^17 - 1).

Then 1/x is m 2^(e - 33). The hardware takes a seed from a table, refines it
by Newton-Raphson steps and corrects the last bit, so that m is exact.

An operand of 0 occurs only in the fusion sum, when no partition takes part
in the fusion (Section 3.8). The hardware then gives m = 130,817 and
e = 16.

3.3 Gram matrix and regularization
----------------------------------

For a subband, with h_au the entry of antenna a (0 to 15) and layer u, the
Gram section forms the 36 entries with i <= j:

    G_ij = sum over a of conj(h_ai) h_aj.

The factor stage forms A_ij = sat(rnd(G_ij, 6) + [i = j] rho, 18) for i <= j,
and A_ji = conj(A_ij). The imaginary part of a diagonal entry is 0.

3.4 Factor
----------

For column j = 0 to 7, and for i = j to 7:

    U_ij = sat(rnd(2^14 A_ij - sum for k < j of U_ik conj(L_jk), 14), 18)

Then d_j = max(Re U_jj, 1), (m_j, e_j) = recip(d_j), and for i > j:

    L_ij = sat(rnd(U_ij m_j, 19 - e_j), 18).

L has a unit diagonal, which is not stored.

3.5 Inverse
-----------

M = L^-1 has a unit diagonal (2^14). For i > j:

    M_ij = sat(rnd(-(2^14 L_ij + sum for k = j+1 to i-1 of L_ik M_kj), 14), 18).

For k >= j, V_kj = sat(rnd(M_kj m_k, 19 - e_k), 20), with M_jj = 2^14. For
i <= j:

    P_ij = sat(rnd(sum for k = j to 7 of conj(M_ki) V_kj, 16), 20)

and P_ji = conj(P_ij). P is Hermitian, so the imaginary part of a diagonal
entry P_uu is set to 0 wherever P_uu is used.

3.6 Variance and filter
-----------------------

For each layer u, with p = max(Re P_uu, 0):

- t_u = min(rnd(rho p, 10), 2^16 - 2^6), and mu_u = 2^16 - t_u;
- (m, e) = recip(mu_u), and 1/mu_u is q_u = floor(m 2^(e - 5));
- the variance is sigma2_u = min(max(rnd(t_u q_u, 16), 1), 2^16 - 1).

This is sigma^2 = Es (1 - mu)/mu with mu = 1 - rho (A^-1)_uu and Es = 1. A
shift by a negative amount is a floor division. The filter of layer u and
antenna a is

    R'_ua = sat(rnd(sum for j = 0 to 7 of P_uj conj(h_aj), 7), 24)
    W_ua  = sat(rnd(R'_ua q_u, 19), 10).

W = diag(1/mu) A^-1 H^H is the unbiased L-MMSE filter, so that the local
estimates suit Eq. (12).

3.7 Local estimate
------------------

For layer u, z_u = sat(rnd(sum for a = 0 to 15 of W_ua y_a, 6), 16). With 8
lanes the sum takes two cycles; the result is the same. A vector of a subband
whose valid bit is clear leaves with z = 0.

3.8 Fusion weights
------------------

For subband s and layer u, with sigma_c the variance of partition c:

- (m_c, e_c) = recip(sigma_c), and I_c = floor(m_c 2^(e_c - 5));
- S = I_0 + I_1 + I_2 + I_3, k = max(0, bits(S) - 17), S' = floor(S / 2^k),
  and (m_s, e_s) = recip(S');
- the fused variance is sigma2 = min(max(floor(m_s 2^(e_s - k - 5)), 1), 2^16 - 1);
- the weight is nu_c = min(rnd(I_c m_s, 22 + k - e_s), 2048).

bits(S) is the number of bits of S without leading zeros, and the shift of
the weight is always at least 6. These are the weights nu_c = sigma^2 /
sigma_c^2 of Lemma 4. They are rounded, not truncated, so that they sum to 1
within 2 LSB and four equal variances give exactly 512 each.

In release 1.1 the register FUSION selects the partitions that take part in
the fusion. The normalizer takes its value once for each subband, in the
cycle in which it starts the subband's weights (Section 4, rule 2), and both
passes over the variances, for the sum and for the weights, use that value.
For a partition whose bit is clear, I_c = 0 in both passes, and the rest of
the rule is unchanged. The weights of the enabled partitions are then those
of Lemma 4 over these partitions alone, and nu_c = 0 for a disabled one.
The cases below follow from the rule and need no logic of their own.

.. table:: Fusion weights with partitions disabled

   ======================  ================================================================
   FUSION                  Result
   ======================  ================================================================
   One bit set             nu_c = 2048 exactly for that partition. The fused variance is
                           its own variance, exactly below 0x4000 and at most 15 LSB
                           (0.024%) above it from 0x4000 up, from the two reciprocals
   0                       S = 0, and recip(0) saturates the fused variance to 0xFFFF and
                           rounds every weight to 0. The subband's vectors leave with I
                           and Q of 0 and a variance of 0xFFFF
   ======================  ================================================================

3.9 Fusion
----------

The fused estimate is z = sat(rnd(sum over c of nu_c z_c, 11), 16), and the
fused variance is sigma2 of the weight entry. A vector of a subband whose
valid bit is clear at the top leaves with z = 0 and variance 0xFFFF.

4 Commit of a channel update
============================

The filter of a subband is replaced in place, since the store has no room for
a second copy. A replacement is atomic across the four partitions and the
weight store: every vector is filtered and fused either wholly with the old
filters and weights of its subband or wholly with the new ones. A vector that
the top starts in the cycle of the commit or earlier is old, and a vector
started later is new. The rules are listed below.

1. Each partition reports the eight variances of a solved subband once its
   image is in a commit buffer. Reports come in the order in which subbands
   were completed, the same at every partition.
2. When all four partitions have reported subband s, the normalizer computes
   its eight weight entries and holds them in one of two pending entries.
3. The top commits a pending subband in any cycle, independent of the sample
   stream, with two exceptions. Commits come at least 2 x 128/L cycles apart
   (32 cycles at 8 lanes, 16 at 16 lanes), and two copies of one subband
   commit oldest first. A commit of s also waits while the vector being
   collected is of s and could start within two cycles exactly one vector
   time after the vector before it, which holds it for at most two cycles.
4. On a commit the partitions copy the 21 words of s from their commit
   buffer. Each word is written after every old vector of s has read it and
   before any new vector reads it, into a macro that the array does not read
   in that cycle. The valid bit of s is set in the first cycle of the copy.
5. The top writes the four weight words of s in the same order against the
   fusion reads, and changes its own valid bit of s between the last old and
   the first new vector.

A word of filter layers u0 to u1 may be written from one cycle after the last
old vector has read layer u1 until the cycle before the first new vector reads
layer u0. That window is at least 128/L - (u1 - u0) x 16/L - 1 cycles long:
13 cycles at 8 lanes and 6 at 16 lanes. Each of the three write lanes writes
its pending word of the lowest layer that the array does not block, which
meets every window at 8 lanes. At 16 lanes it meets every window except in
one case: a new vector of s that starts one or two cycles after the commit,
exactly one vector time after a vector of a subband t with s - t equal to 2
or 3 modulo 4, whose last layers still read the macros of words 0 to 2 of s.
The wait of rule 3 removes that case, at both lane counts. The
copy ends at most 16 cycles after the commit reaches the partitions at 8
lanes and 11 at 16 lanes, so it is over before the next commit can come.

The weight store holds the two entries of layers 2k and 2k + 1 in word k of
the subband. Word k is written after every old vector has read both layers
and before any new vector reads layer 2k, and the valid bit that a vector
sees is taken once, with its layer 0, for all eight layers.

5 Top meq_top
=============

5.1 Units
---------

The top contains the units below.

.. table:: Units of the top

   ==================  =====================  ============================================================
   Unit                Module                 Function
   ==================  =====================  ============================================================
   Sample distributor  meq_distributor        Counts words, vectors and subcarriers from smp_sos, drops
                                              overruns, sends words to the partitions and starts them
   Estimate router     meq_estimate_router    Skid buffer at the pins; routes beat b to partition
                                              floor(b / 32); captures rho at the first beat
   Normalizer          meq_normalizer         Collects the variances, computes weights, places commits
   Weight store        meq_weight_store       Three 256x128 macros of weight entries
   Fusion tree         meq_fusion             Weighted sum of four local estimates, output registers
   Register port       meq_register_port      Request/acknowledge port and register file in clk_reg
   Configuration sync  meq_config_sync        Handshake crossing of configuration and counters
   ==================  =====================  ============================================================

Release 1.1 adds the partition enable to three of these modules and to the
top's wiring, by an ECO on the routed top of release 1.0.1. The partitions
do not change. The changes are listed below.

.. table:: Changes of release 1.1 at the top

   ==================  =====================  ============================================================
   Unit                Module                 Change
   ==================  =====================  ============================================================
   Register port       meq_register_port      FUSION decode at 0x08, four flops and the read mux; IDENTITY
                                              value 0x4D455102
   Configuration sync  meq_config_sync        Four bits more in the held and core copies of the
                                              configuration
   Normalizer          meq_normalizer         Enable register loaded at engine start; I_c gated in both
                                              passes (Section 3.8)
   Top                 meq_top                Wiring of the enable
   ==================  =====================  ============================================================

Synthesis of the patched top gives 8,192 flops, 16 more than the top of
release 1.0.1. Latency, throughput, ports and pins do not change.

5.2 Weight store
----------------

An entry holds four 12-bit weights (nu_0 at bits 11 to 0 up to nu_3 at 47 to
36) and the 16-bit fused variance at bits 63 to 48. Two entries share a
word, so no entry straddles two words and each update is a plain write.

.. table:: Weight store capacity

   ========================  ===========================
   Item                      Value
   ========================  ===========================
   Entries                   138 x 8 = 1,104
   Words                     552 of 768
   Entry (s, u)              e = 8s + u, word floor(e / 2), half h = e mod 2
                             at bits 64h to 64h + 63
   Word placement            macro word mod 3, address floor(word / 3)
   ========================  ===========================

5.3 Latency
-----------

The latency from the last word of a vector at the pins to its layer 7 at the
pins is counted below for both lane counts.

.. table:: Latency count

   ===================================  ========  =========
   Step                                 8 lanes   16 lanes
   ===================================  ========  =========
   Input register at the pins           1         1
   Distribution along the strip         2         2
   Partition input and start            0         0
   Partition, start to layer 0          10        10
   Layers 1 to 7                        14        7
   Transport to the strip               1         1
   Fusion read, multiply and sum        3         3
   Output register at the pins          1         1
   Total                                32        25
   Limit, 20 + 128/L                    36        28
   ===================================  ========  =========

5.4 Stream errors
-----------------

An overrun is measured from the previous completed vector, dropped or not.
A vector beyond the configured subcarriers of a symbol is not sent to the
partitions and counts once in FRAMING, as does a vector cut by smp_sos. On
the estimate link, beats before the first est_first are not counted, and a
cut subband of an invalid index is not counted twice. est_complete and
est_discard take a cycle of their own, so a partition never sees them with
the next first beat. The weights of a subband take about 91 cycles, with the
shared reciprocal run three times.

6 Resets
========

Each clock domain has its own reset, and a reset of one domain alone leaves
the other running. The interface specification, Section 4, gives what each
reset does at the ports. Inside the design the core uses synchronous resets,
since the kit's scan flops have no asynchronous reset, and only the reset
synchronizers are reset asynchronously. A clock gate is open while its
domain's reset is asserted, so that gated flops see their reset.

7 Floorplan
===========

Both outline ratios are height to width. A partition is 1.30 times as tall as
it is wide and the top 1.60 times, each within 1%, since the partitions keep
their layer directions and cannot be turned. The first estimate of a
partition is about 190 x 247 um: 18,410 um2 of macros and about 11,000 um2 of
cells at 62%. The top is then about 392 x 627 um. The partition as built
holds about 16,600 um2 of cells after synthesis, so its outline is
211.4 x 274.9 um, and the top's is 436.9 x 699.0 um with a strip of 147 um
(run records 001 and 006).

The top places the four partitions at its corners. The north pair stands at
R0 with all signal pins on the south edge, and the south pair is mirrored
about the x axis (MX), so its pins face north. A channel of 12 um separates
the west and east columns, and a strip of about 133 um runs west to east
between the rows and holds the top's logic and its three weight macros.
Samples, estimates, clk and rst_n enter the strip's west end, and the output
leaves its east end. The register port, clk_reg, rst_reg_n and the scan ports
enter on the north edge. The distributor lies at the west end of the strip,
the normalizer and weight macros in the middle, and the fusion tree towards
the east end.

Inside a partition the MAC array lies at the south centre beside the pins.
The filter macros stand in two banks of six along the west and east edges,
three columns of two macros, with their pin edges towards the array. The
lower macro of each column is flipped about the x axis, so that its clock
pin lies at the bank's edge rather than 60 to 80 um inside the keep-out. The
staging macro and the solver lie north of the array. The partition routes on
M1 to M6.

The routed layouts are drawn below with the supply nets hidden, the cells of
each unit in a colour of its own and the clock trunk in yellow. Only the
cells that keep their unit's instance name are coloured, and these are
mostly registers. The partition is shown first, with its filter banks at the
west and east edges, the MAC array along the pins at the south, and the
staging macro, the Gram section and the solver to the north.

.. figure:: images/meq_cluster_units.png
   :width: 100%

   Routed partition meq_cluster by unit

The top is shown with the partitions as blocks. In the strip the distributor
and the estimate router lie at the west end, the normalizer beside the weight
macros and the fusion tree to the east.

.. figure:: images/meq_top_units.png
   :width: 100%

   Routed top meq_top by unit

Both pictures are made from the routed DEFs by ``make unit-pictures``.

8 Clocks
========

clk enters the top's west edge. The top's trunk runs on M6 and M7 to each
partition's clock pin, in the middle of its pin edge, and to the top's own
leaf clusters; each partition's trunk runs on M5 and M6 from its pin. Skew is
at most 60 ps within a partition and 120 ps across the hierarchy, and
registers on top-level ports lie within 30 ps of their mean clock arrival.

The partitions' clock pins are fed by a line of SLVT repeaters of their own,
ahead of the top's register tree. Its junction stands 6 um west of the
weight macros' keep-out, so the east column of pins lies about 78 um further
from it than the west one. At the tree step the timer chooses each branch's
shape, with or without a buffer at the junction and with the fewest
repeaters that keep each piece of wire within 75 um or one more: first by the
latest pin arrival at the slow corner, then by the narrowest spread. The
west branch then has a buffer at the junction and one repeater, the east
branch two repeaters and none at the junction. The top's registers are
delayed until their mean comes 107 ps (the lead) ahead of the partitions'
latest register arrival at the slow corner, which is the latest clock pin on
the feed plus the longest clock tree path of the partition's view. The delay
is a chain of BUFx4 buffers whose last one, or the one before it, takes the
size and flavour that lands nearest. The skew across the hierarchy is the
lead plus the top's spread below its own mean, so it does not follow the
partition's tree. Port budgets count from the mean arrival, and the timer
removes no common clock path from an input delay, so the derates take about
0.13 of the top's latency from each side of the sample inputs' window. The
flops behind the sample inputs are SLVT scan flops, whose shorter setup and
hold times widen that window by about 3 ps. The
partitions' trees are built of SLVT buffers for the same reason, which took
the top's latency from 477 ps to about 400 ps at the slow corner.
clk_reg has its own small tree in the register block. Clock gates turn off
idle lanes, the solver stages and the Gram section.

Every clock pin must see at most 40 ps of transition at each corner, as
sign-off's extraction reads the routed wires. That extraction reads a tree
net up to about 2 ps slower than the estimate on which the tree is built, and
a long straight run far slower (52 ps at the end of a 95 um net that the
router's own extraction read at 40 ps). The partition's tree is therefore
built toward 34 ps. The top's tree keeps the 40 ps aim, because a lower one
added latency, of which the derates take a share from each side of the
sample inputs' window. An SRAM's feed buffer stands halfway to the SRAM where
the driver above its nearest leaf lies more than 40 um away, and each net of
clk_reg's tree that reaches more than 50 um to its loads gets a repeater
halfway. After routing, a tree driver whose loads still read over 37 ps
steps up one size.

Every repair of the routed layout judges slack and slew on OpenROAD's
extraction of its DEF, which is the extraction that sign-off makes, and the
final parasitics of each level, which its views, the hand-off and flat
timing read, come from the same extraction. The router's own extraction
reads long straight wires faster, by up to 5.5 ps on a top path that crosses
the strip.

9 Power grid
============

The partition grid uses M1 and M2 rails and M5 and M6 straps, with M5 straps
every 2.7 um across the rails and the macros' M4 pins. Its supply pins are its
M6 straps, 0.288 um wide every 5.4 um for each rail. The top adds M7 straps,
which also stand over the partitions, and an M8 and M9 mesh, fed at bumps on a
50 um pitch for each rail, each a 16 um pad over the M9 straps. The static
drop limit of 3% for each rail is shared as 0.5% (3.5 mV) inside a partition
and 2.5% (17.5 mV) from the bumps to the partition pins and the top's cells.
Power assumes 6 mW for each 256x128 macro and 4 mW for each 64x256 macro.

9.1 Currents
------------

The currents in the table come from the sign-off power of run 017 at 0.7 V.

.. table:: Supply currents

   ============================  ===========  ==================================
   Load                          Current      Note
   ============================  ===========  ==================================
   One partition                 0.231 A      161.8 mW over 58,138 um2,
                                              3.97 uA/um2
   Four partitions               0.925 A
   Top's own cells and macros    0.088 A      709 mW in all, less the partitions
   One bump over a partition     9.9 mA       a 50 x 50 um cell of 3.97 uA/um2
   ============================  ===========  ==================================

9.2 Partition pins as the top sees them
---------------------------------------

The sign-off drop analysis joins the supply pin shapes of a hardened block to
one node of the instance, which draws the block's whole current, and reports
that node. The join reaches each shape at its centre. With one pin shape for
each M6 strap, the 0.231 A of a partition was drawn along its vertical centre
line, and run 017 read 60.7 mV (8.7%). The split of that worst path by layer,
from ``scripts/ir_split.py`` on the command's own segment currents, is given
below in millivolts. The path's total of 59.6 mV against the reported 60.7 mV
checks the resistances that the split assumes.

.. table:: Run 017, VDD, bump to the worst pin node of u_cluster_3

   ======  ======  ======  ======  ======  ======  ======  ======  =======
   Feed    M9      V8      M8      V7      M7      V6      M6      Total
   ======  ======  ======  ======  ======  ======  ======  ======  =======
   3.2     0.0     0.1     32.4    0.1     4.4     2.0     17.4    59.6
   ======  ======  ======  ======  ======  ======  ======  ======  =======

The M6 term is current running along a strap to its centre, and the M8 term
is the mesh carrying that line load 25 um across 1.6 um straps on a 25 um
pitch. The partition's current in fact enters along its straps through every
via of the top, so its supply pins are written in pieces of the strap pitch
(1,989 pieces of 5.37 um for each rail) in the final stage
(``flow/scripts/final_pre.tcl``). The metal is unchanged.

With the pieces, the analysis's node joins the whole partition, so it reads
close to the mean drop over the partition's pins and no longer the worst pin.
The grid is therefore sized below for the worst pin under a uniform load, and
the sign-off figure is reported beside that bound.

9.3 Top grid, layer by layer
----------------------------

Resistances are those of the sign-off analysis for this kit: 0.38 ohm a
square on M6, 0.401 on M7, M8 and M9, 8.2 ohm a cut on V6 and V7, and 6.3 on
V8. M8 and M9 carry power alone, and 2.0 um is the widest strap that the rules
allow on them (M8.W.5 and M9.W.5). The mesh term is solved by
``scripts/mesh_drop.py`` for one 50 um bump cell, repeated in both
directions, with nodes 1 um apart and the worst of ten positions of the M8
straps against the bump. The other terms follow from the formula given.

.. table:: Top grid over the partitions, each rail, uniform load of Section 9.1

   =========  ============================  =============================================  ========
   Layer      Drawn                         Derivation                                     Drop
   =========  ============================  =============================================  ========
   Feed       10 points of 1.6 um under     9.9 mA a bump over 10 points, against 30 mA    0.3 mV
              each 16 um pad                over 3 points and 3.2 mV in run 017
   M9 to M7   M9 and M8 2.0 um every 10 um  mesh_drop.py, 182 cuts of V7 and 289 of V8;    4.9 mV
              with 3.0 um between the       the 1.6 um straps every 25 um of run 017
              rails, M7 0.544 um            give 16.2 mV
   V6         3 x 2 cuts where an M7        8.2 / 6 = 1.37 ohm at 0.23 mA a crossing       0.3 mV
              strap crosses a pin
   M6 pins    pieces of 5.37 um             0.116 mA over at most 5.4 um of 1.32 ohm/um    0.8 mV
   Total                                                                                   6.3 mV
   =========  ============================  =============================================  ========

With the partition's own drop of 0.37% (2.6 mV, run 017), the worst point of
the hierarchy is bounded at 8.9 mV (1.3%) against 21 mV. The bump pitch stays
at 50 um, on which the chip's bump array is planned. M7 keeps its pitch of
10.8 um over the partitions and the strip, so 147 of the 169 M7 tracks in
each 10.8 um stay free for the strip's signals, as before.

The strip between the partition rows holds the top's cells and its three
weight macros, which the sign-off power gives 9.9 mW each. Its cells are fed
by M5 and M6 straps every 5.4 um under the same mesh. In run 017 its worst
cell read 14.9 mV, of which 5.4 mV lay below M6 and the rest in the mesh and
feed, which the new mesh divides by about three.

Run 018's sign-off read 1.14% (7.96 mV) on VDD and 1.38% (9.68 mV) on VSS,
both worst in the strip beside the weight macros, and 2.5 to 3.5 mV from the
bumps to the partitions' joined pin node.

10 Scan
=======

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. A chain stays in one clock domain, holds at most
2,000 flops and never ends on a synchronizer's first stage. A partition has
16 chains, which pass to top-level ports; the top has five chains of its own
in clk, for its 8,000 flops in that domain, and one in clk_reg. Reset synchronizers and synchronizer stages are
not scanned.

11 Grade
========

The long-life grade is applied by one setup script that copies the kit for a
run and only tightens it.

.. table:: Grade

   ==========================  =========================================
   Item                        Value
   ==========================  =========================================
   Cell delay derate           1.10 late (5% OCV and 5% aging), 0.95 early
   Net delay derate            1.05 late, 0.95 early
   SRAM derate                 1.15 late, 0.90 early (typical views only)
   Transition limit            70 ps data, 40 ps clock
   Clock trunk layers          M5-M6 in a partition, M6-M7 at the top
   SLVT share                  At most 25% of instances
   ==========================  =========================================
