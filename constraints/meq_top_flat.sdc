# -----------------------------------------------------------------------------
# meq_top_flat.sdc  Partition reset exceptions for flat timing of the top
# -----------------------------------------------------------------------------

# Read after the top's constraints of a mode when the partitions' netlists are
# linked into the top. Each partition's own constraints treat its rst_n as an
# asynchronous input; its timing view has no arcs for that pin, so the top's
# constraints carry no exceptions past it. The same exceptions are given here
# through each instance's rst_n pin.

foreach instance [get_cells -filter "ref_name == meq_cluster" *] {
    set name       [get_full_name $instance]
    set reset_pin  [get_pins $name/rst_n]
    set async_pins {}
    foreach pin [all_registers -async_pins] {
        if {[string first "$name/" [get_full_name $pin]] == 0} {
            lappend async_pins $pin
        }
    }

    if {$::meq_flat_mode eq "func"} {
        set synchronizer [get_pins -of_objects [get_cells -of_objects $async_pins] -filter "direction == output"]
        set data_pins {}
        foreach pin [all_registers -data_pins] {
            if {[string first "$name/" [get_full_name $pin]] == 0} {
                lappend data_pins $pin
            }
        }
        set clock_gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" $name/*] \
                                    -filter "lib_pin_name == ENA"]

        # Bound on the asynchronous reset up to the synchronizer
        set_max_delay $core_period -ignore_clock_latency -through $reset_pin -to $async_pins
        # Removal of the asynchronous reset is covered by the synchronizer.
        set_false_path -hold -through $reset_pin
        # Past the synchronizer rst_n acts only through its asynchronous clear.
        set_false_path -through $reset_pin -through $synchronizer
        # rst_n reaches register data only through the test-mode bypass, which
        # test_mode holds shut in this mode.
        set_false_path -through $reset_pin -to $data_pins
        # Same bypass, to the clock-gate enables.
        set_false_path -through $reset_pin -to $clock_gate_enables
    } else {
        # In the test modes the reset tree is driven from rst_n through the
        # bypass; its removal at the synchronizer's own pins is not timed.
        set_false_path -hold -through $reset_pin -to $async_pins
    }
}
