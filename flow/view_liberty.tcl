# Block timing model of one corner

# Leave the input drivers out of the arcs
set ::timing_view 1
source [file join [file dirname [info script]] view_session.tcl]

set corner [lindex $corners 0]
set library ${top}_[dict get $view_corners $corner cells]
write_timing_model -corner $corner -library_name $library -cell_name $top $::env(VIEW_OUTPUT)
puts "views: wrote $::env(VIEW_OUTPUT) as library $library"
