===========================
Mayhaw-MEQ design review
===========================

The architecture was reviewed from the requirements and the plan alone, by
working concrete cases through it: ordinary operation, limits and errors,
mode changes, and the budgets of area, timing, clocks and power. Each fault
below was shown by a failing case. The plan was then fixed, and the fix is in
the design specification and the interface specification. A second review of
the plan added cases 11 to 15, and a review of the top's power grid before run
018, with the derivation of the specification's power-grid section alone,
added cases 16 to 19.

A review of the release 1.1 change, from the requirements, the change's plan
and the released design's documents and RTL, added cases 20 to 23. It also
traced a ``FUSION`` write in traffic, a write while a subband's weights are
computed or wait for their commit, each reset alone, the first access after
each reset and ``FUSION`` at 0 through the RTL, and found no fault in them.
The fixes of cases 20 to 22 are in the ECO's layout flow and its sign-off
configuration, and that of case 23 in the interface specification and the
integration datasheet.

Release 1.2 lets the top commit in any cycle, with the partitions' copy and
the weight write ordered against the reads. A review of that change, from the
requirements and the changed specification, added cases 24 to 26. It traced
commits with, one cycle before and after the start of a vector of the same
subband, a vector held half sent, a carrier of one subband streaming back to
back, two copies of one subband, a first commit, a commit that meets rst_n,
an overrun vector, the end of a symbol, the weight store's read and write on
one macro and the end of a copy against the next commit, and found the rule
sound in them; cases 20 to 22 concern the release 1.1 ECO, whose configuration
is now eco/meq_top_eco.toml.

1 Findings
==========

The table gives each failing case, its severity, the fix, and the testbench
run (``+test=NAME``) or flow run that covers it.

.. table:: Review findings

   ====  ========================================  ========  ============================================  ============================
   No.   Failing case                              Severity  Fix                                           Covered by
   ====  ========================================  ========  ============================================  ============================
   1     In a data symbol 6,552 vectors take       Serious   The Gram section has its own four complex     full_update
         52,416 cycles of 50,000, so Gram passes             MACs; a full update of 138 subbands ends
         on the data lanes starve and a full                 within 50,000 cycles of its first beat at
         update misses                                       any traffic
   2     A filter replaced word by word while 48   Serious   Solved filters wait in commit buffers; a      streaming_update,
         back-to-back vectors of its subband read            commit reaches all partitions and the         held_vector, single_subband,
         it mixes old and new coefficients,                  weights at once, and each word is written     tb/unit/meq_cluster_tb
         within a layer and across partitions                after the vectors started up to the commit
                                                             have read it and before later ones read it;
                                                             per-subband valid bits
   3     An 89-bit weight entry straddles two      Serious   64-bit entries, two to a word, 552 of 768     streaming_update
         words at 88 offsets, so an update needs             words
         two read-modify-writes and a read
         between them sees weights that do not
         sum to one
   4     One filling, one in Gram and four in the  Serious   Five slots: one filling, up to three in the   link_rate
         solver need six staging slots; the macro            solver, one kept for the filter stage;
         holds five                                          solved filters leave for the commit buffers
   5     rst_n released at word 5 of a vector and  Serious   Start-of-symbol flag on samples, first-beat   reset_mid
         beat 70 of a subband misassigns every               flag with the subband index on estimates;
         later vector and subband                            input dropped after reset until a flag;
                                                             est_ready low in reset
   6     At 8 lanes a vector takes 16 cycles but   Serious   Vectors at least 128/L cycles apart, a        overrun
         can arrive every 8, overwriting the                 closer one dropped and counted; L divides 16
         buffer still read; L of 11 to 15 misses
         latency
   7     rst_n alone leaves the core on reset      Serious   After rst_n the register domain resends the   reset_alone
         values while registers read programmed              configuration; after rst_reg_n the reset
         ones, and rst_reg_n alone the reverse               values cross and act at the next flag
   8     A closed clock gate hides the             Serious   Every clock gate is open while its domain's   Four-state reset simulation
         synchronous reset of the solver's valid             reset is asserted                             (make reset-sim)
         flops
   9     A 50 um bump mesh fed at one point a      Serious   16 um pads feeding the M9 straps; IR split    Sign-off ir check (open)
         bump drops 2.7% at 1.6 W/mm2, over the              of 0.5% in a partition and 2.5% at the top
         top's share of 2.0%
   10    The outline ratios read as width to       Serious   Both ratios are height to width, each within  Floorplan check in CI
         height give a top of 0.61 and                       1%
         partitions of 1.316
   11    The top rewrites the weights of s while   Serious   Each weight word is written after the         streaming_update,
         the fusion tree still reads them for the            vectors started up to the commit have read    single_subband
         last earlier vector of s                            its two layers, and a vector takes the valid
                                                             bit once, with layer 0
   12    A rho change at a sample flag between     Serious   rho is captured per subband at its first      registers
         its two uses in the solver scales the               beat and kept with the slot; est_ready stays
         filter by four; estimates before the                low after rst_n until the configuration has
         first symbol are solved with the reset              crossed
         rho
   13    With no samples flowing there is no       Serious   A commit may fall in any cycle, independent   link_rate, held_vector
         vector boundary, so the initial load                of the sample stream
         never commits and the slots stay full
   14    The staging macro delivers 2,048 bits in  Serious   Two register commit buffers of 2,688 bits,    streaming_update
         8 cycles in antenna order, but a commit             arranged by layer
         needs 2,688 bits in layer order in one
         vector time
   15    With one waiting filter, commits lock to  Serious   Two commit buffers, and commits in any        full_update, full_stream at
         the data sweep and a full update takes              cycle, so that the stream never holds a       8 and 16 lanes
         over 52,416 cycles; with two, it still              solved subband back
         takes 52,795 cycles at 16 lanes
   16    The drop analysis joins a partition's     Serious   The grid is sized for the worst pin under a   Run 018 sign-off ir, beside
         pin pieces to one node, so with 1,989               uniform load by a mesh solution, and the      the 6.3 mV bound of the
         pieces it reads near the mean drop over             sign-off figure is reported beside that       power-grid section
         the pins (about 3 mV in a mesh model)               bound, not in its place
         where the worst pin drops 4.5 to 4.8 mV
   17    The mesh term from a disc formula, 3.6    Minor     The mesh is solved numerically                scripts/mesh_drop.py
         mV, runs to a 25 um circle and not the              (scripts/mesh_drop.py): 4.9 mV
         cell's corner at 35.4 um; the 10 um
         mesh solved at 1 um reads 4.4 to 4.8 mV
   18    The bump script wrote 9 feed points for   Minor     round(pad / step) gives 10 points             signoff/meq_top.bumps.toml
         a 16 um pad (int(16 // 1.6) is 9), so               over 16 um                                    of run 018
         the feed covered 14.4 um
   19    The derivation covers the partitions      Minor     A paragraph on the strip, its macros at       Run 018 sign-off ir
         only; the strip's worst cell read 14.9              9.9 mW each as the sign-off power gives
         mV in run 017, 5.4 mV of it below M6                them, and the M5 and M6 straps under the
                                                             new mesh
   20    The changed nets run from the             Serious   The changed nets are routed with every        [frozen] clock_tree item of
         configuration crossing to the                       untouched net held, the trunks and the feed   eco/meq_top_eco.toml;
         normalizer, past the partitions' clock              included; new flops hang only on leaves of    flat timing and hierarchy
         feed and the top's trunk, and the router            the top's own register tree; the ECO lands    skew on the ECO layout
         moves neighbouring wires and trunks even            only with flat timing and the hierarchy skew
         when they are fixed. The release keeps              passing
         0.7 ps of flat hold at FF and 5.6 ps of
         skew across the hierarchy
   21    The ECO's sign-off configuration          Minor     The ECO configuration carries over the top's  Sign-off crossings check on
         includes only the top's limits, and the             crossing, allow and inserted entries, and     eco/meq_top_eco.toml
         top's qualified crossing names rho and              its qualified crossing adds the enable's
         the two carrier fields alone, so the                held and core copies
         enable's crossing from hold_fusion to
         config_fusion has no scheme
   22    The routed top holds 212,536 fill, decap  Minor     Unchanged cells are LOCKED through detailed   [frozen] placement item of
         and tap cells, so the new cells need                placement and fill is put back; dead gates    eco/meq_top_eco.toml,
         fill removed, and timing repair may                 are listed as exceptions with their reason,   with its figures and the
         resize or move unchanged cells, each of             and the repair may resize new cells alone     removed fill in the ECO's
         which frozen placement counts                                                                     run record
   23    FUSION is 0x7 in traffic, rst_reg_n       Minor     One rule for every configuration register;    reset_alone of the patched
         pulses and the host writes 0x7 in the               the interface's reset table states the        testbench, each vector
         first clk_reg cycle after release. The              window, and the integration datasheet has     against the model with its
         reset values cross first, so subbands               the host send a full update after a register  subband's enable
         whose weights start in the next 140 to              reset while a partition is disabled
         200 core cycles use 0xF until their next
         update
   24    At 16 lanes a vector of s that starts     Serious   The top holds a commit of the subband of the  single_subband and
         one or two cycles after a commit of s,              vector being collected while that vector      full_stream at 16 lanes; the
         exactly one vector time after a vector              could start within two cycles exactly a       enumeration in the
         of a subband t with s - t of 2 or 3                 vector time after the one before (at most     specification, Section 4
         modulo 4, reads old words 0 to 2: the               two cycles), at both lane counts
         last layers of the vector of t keep
         their macros busy for the whole time
         left to the copy
   25    The specification described the 16-lane   Minor     The specification states the case by the      Specification, Section 4
         case as a macro of word 0, 1 or 2 read              subband classes
         by the last two layers, which misses the
         classes where only layer 7 blocks words
         0 and 1
   26    The wait of case 24 was written for       Minor     The RTL waits at both lane counts, as the     held_vector, single_subband
         every lane count while only 16 lanes                text says                                     at 8 lanes
         need it, so a bench written from the
         text would flag an RTL that waits at 16
         lanes alone
   ====  ========================================  ========  ============================================  ============================
