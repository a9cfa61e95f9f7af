# -----------------------------------------------------------------------------
# route_budgets.tcl  Port budgets follow the extracted clock tree
# -----------------------------------------------------------------------------

# The constraints set each port budget from the register nearest the mean
# clock arrival, found when they are read. Read before the extracted wires,
# they chose another register than sign-off, which reads the wires first, and
# the top's sample pins then read 4.9 ps more setup and 0.7 ps less hold than
# at sign-off (run 017). So the constraints are read again after every SPEF.
if {[info commands ::meq_read_spef_alone] eq ""} {
    rename ::read_spef ::meq_read_spef_alone
    proc ::read_spef {args} {
        ::meq_read_spef_alone {*}$args
        read_sdc $::env(MEQ_SDC)
        set_propagated_clock [all_clocks]
    }
}
