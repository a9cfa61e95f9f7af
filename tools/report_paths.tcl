# -----------------------------------------------------------------------------
# report_paths.tcl  Failing paths by cause, in JSON beside a report
# -----------------------------------------------------------------------------

sta::redirect_file_begin [file rootname $report].paths.json
report_failing_paths
sta::redirect_file_end
