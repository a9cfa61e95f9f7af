..
   ----------------------------------------------------------------------------
   012_bench_bring_up.rst  First top-level bench runs and mutant reading
   ----------------------------------------------------------------------------

===========================================
Run 012: first bench runs on the whole RTL
===========================================

1 Cause
=======

The top-level testbench was first built on the whole RTL at 8 lanes. Seven
of its nine runs failed. Once they passed, sign-off's mutant check failed
before drawing a mutant, because its run without a mutant on the RTL as
Yosys reads it did not pass.

2 Findings and fixes
====================

Each failure below was traced from the ports to its cause, and fixed.

.. table:: Failures and fixes

   ====================================  ===============================================  ==============================================
   Symptom at the ports                  Cause                                            Fix
   ====================================  ===============================================  ==============================================
   After a second update of a subband    The inverse stage kept its per-layer ready       Ready flags cleared at the hand-over to the
   with the solver idle in between,      flags after handing a subband on, ran its layer  filter stage
   outputs matched neither version and   sequence again on the old diagonal while idle,
   the fused variance was another        and finished the next subband at once with the
   subband's                             old variances
   A load of 138 subbands with no        Weight words divided by three through a          Product by 683, exact for every word below
   samples stopped at beat 3 of the      product by 171, wrong from word 512; a commit    1,024
   138th; est_ready stayed low           of subband 128 or above addressed a fourth
                                         macro and never finished
   est_ready low for one cycle per       The top closes each subband in a cycle of its    Stated in the interface (Section 2.3); the
   subband at full link rate             own                                              bench allows that one cycle
   Mutant check: run without a mutant    Yosys's reader placed part-select writes with    Constant slices chosen by case or by a loop
   fails workload on the RTL as Yosys    a variable offset (filter stage and Gram         over constant positions
   reads it                              three-word stores, normalizer pending entries)
                                         at wrong offsets
   ====================================  ===============================================  ==============================================

Lines from the first failing workload run::

   9289.5 ns ERROR vector 576 (subband 0, pool 10): no version 1 to 2 of the subband matches
       layer 0 got 001806320719 oldest 002405cf060d newest 001a045a05d2

3 Figures
=========

The table gives the state before and after the fixes.

.. table:: Before and after

   ===========================================  ===========  ==========================
   Item                                         Before       After
   ===========================================  ===========  ==========================
   Bench runs passing on the RTL                2 of 9       9 of 9
   Bench runs passing on the Yosys reading      0 of 9       9 of 9
   Mutant check, top                            error        passed, 3 survivors
   Mutant check, partition                      --           passed, 4 survivors
   ===========================================  ===========  ==========================

The survivors are listed in the test plan; six more were first left and
then caught by added checks. Gate-level simulation and
coverage were not run.
