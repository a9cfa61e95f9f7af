# -----------------------------------------------------------------------------
# meq_cluster_test.sdc  Partition constraints common to shift and capture
# -----------------------------------------------------------------------------

# The mode file sets scan_enable (1 in shift, 0 in capture) before this file.

set constraints_dir [file dirname [info script]]

# =============================================================================
# Clock
# =============================================================================

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Test mode opens the clock gates and passes rst_n around the synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is 1 while the chains shift and 0 for the capture cycle.
set_case_analysis $scan_enable [get_ports scan_en]

source [file join $constraints_dir meq_environment.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# =============================================================================
# Ports on clk
# =============================================================================

# Every port, reset and scan included, gets half the test period.
set budget [expr {$period / 2}]

set inputs [get_ports {rst_n smp_valid smp_word smp_data smp_start smp_subband
                       est_valid est_first est_subband est_rho est_data
                       est_complete est_discard cmt_valid cmt_subband scan_in}]
set outputs [get_ports {est_ready loc_valid loc_layer loc_data
                        var_valid var_subband var_layer var_data scan_out}]

set_input_delay  {*}$core -max $budget $inputs
set_input_delay  {*}$core -min 0       $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0       $outputs

# =============================================================================
# Reset
# =============================================================================

# In test mode the reset tree is driven from rst_n through the bypass, and the
# synchronizer's output is not used, so its removal check at the asynchronous
# pins is not a real one.
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
