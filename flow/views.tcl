# One corner a session: with both loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the chip.
source flow/settings.tcl
set corner $::env(CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $sram_libs] { read_liberty $lib }
read_db $::env(FROM_DB)

# The constraints lack set_driving_cell, whose slow buffer would be counted into every arc.
# The SDC comes after the parasitics, so that its port budgets follow the extracted clock arrival.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(LIBERTY)

# The abstract's obstructions still cover the notch; the Makefile cuts them back to the L.
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef $::env(ABSTRACT)
}
