# -----------------------------------------------------------------------------
# meq_environment.sdc  Drivers, loads and grade shared by every mode
# -----------------------------------------------------------------------------

# =============================================================================
# Drivers and loads
# =============================================================================

# Abstracts are written without drivers, since a driver on the clock port
# would be counted into every arc of the view.
if {![info exists ::meq_abstract] || !$::meq_abstract} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# =============================================================================
# Grade
# =============================================================================

if {[info exists ::env(MEQ_GRADE_SDC)]} {
    set grade_sdc $::env(MEQ_GRADE_SDC)
} else {
    set grade_sdc [file join [file dirname [info script]] .. build flow grade asap7 grade.sdc]
}
if {![file exists $grade_sdc]} {
    error "grade file $grade_sdc is missing: run 'make grade' first"
}
source $grade_sdc
