# DRT's checker on one database over one box (flow/lib/eco_held_route.tcl),
# with ECO_CHECK_DB, ECO_CHECK_BOX (database units) and ECO_CHECK_REPORT set

source [file dirname [info script]]/lib/flow.tcl
read_db $::env(ECO_CHECK_DB)
file delete -force $::env(ECO_CHECK_REPORT)
drt::check_drc -output_file $::env(ECO_CHECK_REPORT) -box $::env(ECO_CHECK_BOX) -marker_name eco_held_check
if {![file exists $::env(ECO_CHECK_REPORT)]} {
  error "ECO check: no report written"
}
