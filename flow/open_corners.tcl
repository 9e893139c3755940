source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set stage_start [clock seconds]

# CORNERS
# Setup is judged at SS and hold at FF; the SRAMs have one typical view, read into both.
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $::env(FROM_DB)

# The layout has its clock trees from the tree stage on, so the port budgets follow them.
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built $::env(CLOCK_TREE_BUILT) }
read_sdc $::env(SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Options that only the present layout tool takes stand with the tools, which name them.
if {[info exists ::env(LAYOUT_OPTIONS)]} { source $::env(LAYOUT_OPTIONS) }
