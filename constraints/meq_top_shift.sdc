# -----------------------------------------------------------------------------
# meq_top_shift.sdc  Top constraints, scan shift
# -----------------------------------------------------------------------------

set scan_enable 1
source [file join [file dirname [info script]] meq_top_test.sdc]
