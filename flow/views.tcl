# Abstract and timing view of a routed block, for the level above. One corner
# a session: with several loaded, every view would take the slow corner's
# clock-to-output.

set platform $env(PLATFORM_DIR)
set build $env(BUILD_DIR)
set_thread_count $env(THREADS)

read_db $env(STAGE_INPUT)
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}

# The view's constraints leave out the driving cells, which would count into
# every arc, and leave scan_en free, so that the top times shift arcs too.
# The tree is built, so the port budgets count from its mean arrival.
set clk_period $env(VIEW_PERIOD)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join [file dirname [info script]] extract.tcl]
extract_routed $build/extract_view_$env(VIEW_CORNER)

set corner $env(VIEW_CORNER)
write_timing_model -library_name $env(LEVEL)_$corner -cell_name $env(LEVEL) $build/$env(LEVEL)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$env(LEVEL).lef
}
