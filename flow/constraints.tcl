source [file join [file dirname [info script]] checks.tcl]

# SDC WARNINGS
# The stage has read the SDC already, and the copy it writes out drops a
# constraint that matched nothing without a word. Read it once more to catch
# the warnings, and stop on any of them.
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set report [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $report]
if {[llength $warnings] > 0} {
  utl::error FLW 971 "Constraints: [llength $warnings] warnings from the SDC."
}
utl::info FLW 972 "Constraints: the SDC reads without a warning."

check_constraints
