# Clock branch routes of a global-routed layout against a guide file
source flow/checks.tcl
read_db $::env(TRUNK_LAYOUT)
check_trunk_routes [ord::get_db_block] $::env(TRUNK_GUIDES) $::env(TRUNK_REPORT)
