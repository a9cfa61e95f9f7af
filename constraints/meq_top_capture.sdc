# -----------------------------------------------------------------------------
# meq_top_capture.sdc  Top constraints, scan capture
# -----------------------------------------------------------------------------

set scan_enable 0
source [file join [file dirname [info script]] meq_top_test.sdc]
