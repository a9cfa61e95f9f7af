# -----------------------------------------------------------------------------
# meq_cluster_capture.sdc  Partition constraints, scan capture
# -----------------------------------------------------------------------------

set scan_enable 0
source [file join [file dirname [info script]] meq_cluster_test.sdc]
