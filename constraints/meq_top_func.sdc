# -----------------------------------------------------------------------------
# meq_top_func.sdc  Top constraints, functional mode
# -----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# Paths through the reset synchronizers' asynchronous clears are timed by every
# tool alike, so that the reset exceptions below hold the same everywhere.
set ::sta_preset_clear_arcs_enabled 1

# =============================================================================
# Clocks
# =============================================================================

set core_period     714
set register_period 20000

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Flat timing across the levels names a register of the top's own near their
# mean, since the partitions' registers would otherwise set the mean.
if {[info exists ::meq_port_reference]} {
    set core     [list -clock clk     -reference_pin [get_pins $::meq_port_reference(clk)]]
    set register [list -clock clk_reg -reference_pin [get_pins $::meq_port_reference(clk_reg)]]
} else {
    set core     [at_mean_arrival clk]
    set register [at_mean_arrival clk_reg]
}

# =============================================================================
# Ports on clk
# =============================================================================

# Samples arrive from logic across the die, at 65% of the period.
set sample_inputs [get_ports {smp_valid smp_sos smp_data}]
set_input_delay {*}$core -max 464 $sample_inputs
set_input_delay {*}$core -min 0   $sample_inputs

set estimate_inputs [get_ports {est_valid est_first est_subband est_data}]
set_input_delay {*}$core -max 320 $estimate_inputs
set_input_delay {*}$core -min 0   $estimate_inputs

set core_outputs [get_ports {est_ready out_valid out_sos out_layer out_data}]
set_output_delay {*}$core -max 285 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs

# =============================================================================
# Ports on clk_reg
# =============================================================================

set register_budget [expr {$register_period / 2}]

set register_inputs [get_ports {reg_req reg_write reg_address reg_write_data}]
set_input_delay {*}$register -max $register_budget $register_inputs
set_input_delay {*}$register -min 0                $register_inputs

set register_outputs [get_ports {reg_ack reg_read_data}]
set_output_delay {*}$register -max $register_budget $register_outputs
set_output_delay {*}$register -min 0                $register_outputs

# =============================================================================
# Resets
# =============================================================================

# Both resets are asserted asynchronously and reach only reset synchronizers
# in this mode, so their arrival is bounded to one core period and their
# removal is left to the synchronizers. Their input delay counts from the
# clock edge at the pin, not from the mean register arrival, because the bound
# below leaves clock latency out and the tree's latency would otherwise be
# charged to the reset path.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
# Bound on the asynchronous resets, see above.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# Removal of the asynchronous resets is covered by the synchronizers.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
# Past the synchronizers, the resets act only through their asynchronous
# clears while they are held for many cycles; each release is timed from its
# synchronizer's clock. Only the synchronizers' flops have an asynchronous pin.
set reset_synchronizers [get_pins -of_objects [get_cells -of_objects [all_registers -async_pins]] \
                             -filter "direction == output"]
set_false_path -from [get_ports {rst_n rst_reg_n}] -through $reset_synchronizers
# In this mode the resets reach register data only through the test-mode
# bypasses, which test_mode holds shut; synthesis merges those bypasses into
# larger gates that case analysis cannot close.
set_false_path -from [get_ports {rst_n rst_reg_n}] -to [all_registers -data_pins]

# Each partition synchronizes its rst_n inside, and its timing view carries no
# arcs for that pin (so no hold check either); the path to the pin is bounded
# like the top's own reset.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_cluster_*/rst_n]

# =============================================================================
# Crossings between clk and clk_reg
# =============================================================================

# The clocks are asynchronous. Configuration and counters cross by handshake,
# so each crossing path is bounded to one core period, which keeps the bits of
# a word together ahead of the synchronized request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold across the asynchronous crossing is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold across the asynchronous crossing is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# =============================================================================
# Scan
# =============================================================================

set_output_delay {*}$core -max 285 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]

# scan_out follows the last flop of each chain, which holds no functional
# data while scan_en is 0.
set_false_path -to [get_ports scan_out]

if {[info exists ::env(MEQ_FLOW)]} {
    # The layout flow leaves scan_en free, so that the enable gets a buffer
    # tree and the shift paths get hold repair. No functional path starts at it.
    set_input_delay {*}$core [expr {$core_period / 2}] [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    # test_mode is static in every mode; it is free here for its buffer tree.
    set_input_delay {*}$core 0 [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    # scan_in is timed for hold alone, so that the chain heads get hold repair;
    # its setup is judged in the shift mode. Chain 69 shifts on clk_reg.
    set core_scan_in {}
    for {set chain 0} {$chain < 69} {incr chain} {
        lappend core_scan_in "scan_in\[$chain\]"
    }
    set_input_delay {*}$core     -max [expr {$core_period / 2}] [get_ports $core_scan_in]
    set_input_delay {*}$core     -min 0                         [get_ports $core_scan_in]
    set_input_delay {*}$register -max $register_budget          [get_ports {scan_in[69]}]
    set_input_delay {*}$register -min 0                         [get_ports {scan_in[69]}]
    set_false_path -setup -from [get_ports scan_in]
} else {
    # Functional mode holds the test ports at 0.
    set_case_analysis 0 [get_ports {scan_en scan_in}]
}
