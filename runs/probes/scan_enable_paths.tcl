# Paths from scan_en in mode shift under a given SDC

# Usage: INPUT=final.odb SPEF=final_ss.spef SDC=constraints LIBS="..." openroad scan_enable_paths.tcl. Run it once with
# the constraints of a commit before aefd619 and once with the current ones to see scan_en untimed and timed.
suppress_message STA 1212
define_corners ss
foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "probe: $::env(SDC) in mode shift"
report_checks -from [get_ports scan_en] -path_delay max -digits 1
report_checks -from [get_ports scan_en] -path_delay min -digits 1
