# ============================================================================
# handoff_sdc.tcl : constraints of one mode for the chip
# ============================================================================
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
read_db $::env(HANDOFF_DB)
handoff_parasitics sdc_$::env(HANDOFF_MODE) {slow fast}

# The chip's own cells drive the block's inputs. The block's driving cell
# is therefore left out, and write_timing_model would otherwise add the
# clock port's driver to every arc of the models.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
source $::env(FLOW_SDC)

set sdc $out_dir/${top}_$::SIGNOFF_MODE.sdc
write_sdc -no_timestamp -digits 4 $sdc.body

set body [open $sdc.body]
set text [read $body]
close $body
file delete $sdc.body

set database [file tail $::env(HANDOFF_DB)]
set file [open $sdc w]
puts $file "# Mode $::SIGNOFF_MODE of $top, written by flow/handoff_sdc.tcl from"
puts $file "# $::env(FLOW_SDC) on $database. Port budgets count from the register"
puts $file "# clock pin named by -reference_pin, the one nearest the mean clock arrival."
puts -nonewline $file $text
close $file
puts "sdc: $sdc"
