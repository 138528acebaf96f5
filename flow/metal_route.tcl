# Routing of the changed nets alone, in a scratch database in which every other net is held as
# special wiring (scripts/metal_hold.py)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir metal route]

foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $stage_dir scratch.def]

# The changed nets are routed on the lowest signal layers, so that the change keeps off as many
# masks as it can.
set_routing_layers -signal M2-M3

global_route -verbose
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -verbose 1
write_def [file join $stage_dir routed.def]
