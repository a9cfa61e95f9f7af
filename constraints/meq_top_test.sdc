# -----------------------------------------------------------------------------
# meq_top_test.sdc  Top constraints common to shift and capture
# -----------------------------------------------------------------------------

# The mode file sets scan_enable (1 in shift, 0 in capture) before this file.

set constraints_dir [file dirname [info script]]

# =============================================================================
# Clocks
# =============================================================================

set period 10000
create_clock -name clk     -period $period [get_ports clk]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Test mode opens the clock gates and passes the resets around the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is 1 while the chains shift and 0 for the capture cycle.
set_case_analysis $scan_enable [get_ports scan_en]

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
# Ports
# =============================================================================

# Every port, resets and scan included, gets half the test period.
set budget [expr {$period / 2}]

set core_inputs  {rst_n smp_valid smp_sos smp_data est_valid est_first est_subband est_data}
set core_outputs {est_ready out_valid out_sos out_layer out_data}
# Chains 0 to 68 (the partitions' and the top's own) shift on clk, chain 69 on clk_reg.
for {set chain 0} {$chain < 69} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set register_inputs  {rst_reg_n reg_req reg_write reg_address reg_write_data scan_in[69]}
set register_outputs {reg_ack reg_read_data scan_out[69]}

set_input_delay  {*}$core     -max $budget [get_ports $core_inputs]
set_input_delay  {*}$core     -min 0       [get_ports $core_inputs]
set_output_delay {*}$core     -max $budget [get_ports $core_outputs]
set_output_delay {*}$core     -min 0       [get_ports $core_outputs]
set_input_delay  {*}$register -max $budget [get_ports $register_inputs]
set_input_delay  {*}$register -min 0       [get_ports $register_inputs]
set_output_delay {*}$register -max $budget [get_ports $register_outputs]
set_output_delay {*}$register -min 0       [get_ports $register_outputs]

# =============================================================================
# Crossings between clk and clk_reg
# =============================================================================

# The two test clocks come from separate pins and stay asynchronous, so each
# crossing path is bounded to one test period.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold across the asynchronous crossing is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold across the asynchronous crossing is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# =============================================================================
# Resets
# =============================================================================

# In test mode the reset trees are driven from rst_n and rst_reg_n through the
# bypasses, and the synchronizers' outputs are not used, so their removal
# checks at the asynchronous pins are not real ones.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}] -to [all_registers -async_pins]
