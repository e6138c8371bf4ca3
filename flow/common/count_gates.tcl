# ----------------------------------------------------------------------------
# count_gates.tcl  Count the RTL's clock-gate cells before synthesis
# ----------------------------------------------------------------------------

# ICG cells are in the platform's dont-use list, so the count taken here is
# compared with the netlist after synthesis to prove that none was lost.
design -save before_count
flatten
set listing [tee -q -s result.string select -list t:ICG*]
design -load before_count

set count [llength [regexp -all -inline {\S+} $listing]]
set file  [open $::env(OBJECTS_DIR)/clock_gates.txt w]
puts $file $count
close $file
log "Clock gates in the RTL: $count"
