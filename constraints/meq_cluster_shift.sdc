# -----------------------------------------------------------------------------
# meq_cluster_shift.sdc  Partition constraints, scan shift
# -----------------------------------------------------------------------------

set scan_enable 1
source [file join [file dirname [info script]] meq_cluster_test.sdc]
