# -----------------------------------------------------------------------------
# meq_cluster_func.sdc  Partition constraints, functional mode
# -----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# Paths through the reset synchronizers' asynchronous clears are timed by every
# tool alike, so that the reset exceptions below hold the same everywhere.
set ::sta_preset_clear_arcs_enabled 1

# =============================================================================
# Clock
# =============================================================================

set period 714
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds both test controls at 0. The layout flow leaves
# test_mode free, so that its feed to the clock gates and reset bypasses gets
# a buffer tree; sign-off times that feed for slew in this mode.
if {![info exists ::env(MEQ_FLOW)]} {
    set_case_analysis 0 [get_ports test_mode]
}

source [file join $constraints_dir meq_environment.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# =============================================================================
# Ports on clk
# =============================================================================

# Partition ports are registered on both sides. The top's last stage before a
# partition stands in the strip beside the partition's pin edge. Its path to
# the pin (clock to output, up to 100 um of wire and two buffers) takes some
# 150 ps at the slow corner with the grade's derates. Inside, a pin register
# can sit up to 250 um from its pin where its loads pull it away (the staging
# macro lies at the far edge), which takes about 400 ps. The outside is given
# 35% of the period, 250 ps, which leaves 443 ps inside after uncertainty;
# outputs are split alike.
set budget [expr {round(0.35 * $period)}]

set data_inputs [get_ports {smp_valid smp_word smp_data smp_start smp_subband
                            est_valid est_first est_subband est_rho est_data
                            est_complete est_discard cmt_valid cmt_subband}]
set data_outputs [get_ports {est_ready loc_valid loc_layer loc_data
                             var_valid var_subband var_layer var_data}]

set_input_delay  {*}$core -max $budget $data_inputs
set_input_delay  {*}$core -min 0       $data_inputs
set_output_delay {*}$core -max $budget $data_outputs
set_output_delay {*}$core -min 0       $data_outputs

# =============================================================================
# Reset
# =============================================================================

# rst_n is asserted asynchronously and only reaches the reset synchronizer in
# this mode, so its arrival there is bounded to one period and its removal is
# left to the synchronizer.
set_input_delay {*}$core 0 [get_ports rst_n]
# Bound on the asynchronous reset input, see above.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Removal of the asynchronous reset is covered by the synchronizer.
set_false_path -hold -from [get_ports rst_n]
# Past the synchronizer, rst_n acts only through its asynchronous clear while
# it is held for many cycles; the release is timed from the synchronizer's
# clock. The synchronizer's flops are the only ones with an asynchronous pin.
set reset_synchronizer [get_pins -of_objects [get_cells -of_objects [all_registers -async_pins]] \
                            -filter "direction == output"]
set_false_path -from [get_ports rst_n] -through $reset_synchronizer
# In this mode rst_n reaches register data and clock-gate enables only through
# the test-mode bypass, which test_mode holds shut; synthesis merges that bypass
# into larger gates that case analysis cannot close.
set clock_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                            -filter "lib_pin_name == ENA"]
set_false_path -from [get_ports rst_n] -to [all_registers -data_pins]
# Same bypass, to the clock-gate enables.
set_false_path -from [get_ports rst_n] -to $clock_gate_enables

if {[info exists ::meq_abstract] && $::meq_abstract} {
    # The partition's timing view carries no arcs for rst_n, an asynchronous
    # input that is bounded and synchronized here; the top bounds its own path
    # to the pin.
    set_false_path -from [get_ports rst_n]
}

# =============================================================================
# Scan
# =============================================================================

set_output_delay {*}$core -max $budget [get_ports scan_out]
set_output_delay {*}$core -min 0       [get_ports scan_out]

# scan_out follows the last flop of its chain, which holds no functional data
# while scan_en is 0.
set_false_path -to [get_ports scan_out]

if {[info exists ::env(MEQ_FLOW)]} {
    # The layout flow leaves scan_en free, so that the enable gets a buffer
    # tree and the shift paths get hold repair. No functional path starts at it.
    set_input_delay {*}$core $budget [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    # test_mode is static in every mode; it is free here for its buffer tree.
    set_input_delay {*}$core 0 [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    # scan_in is timed for hold alone, so that the chain heads get hold repair;
    # its setup is judged in the shift mode.
    set_input_delay {*}$core -max $budget [get_ports scan_in]
    set_input_delay {*}$core -min 0       [get_ports scan_in]
    set_false_path -setup -from [get_ports scan_in]
} else {
    # Functional mode holds the test ports at 0.
    set_case_analysis 0 [get_ports {scan_en scan_in}]
}
