# Resolved constraints of one mode

source [file join [file dirname [info script]] view_session.tcl]

write_sdc $::env(VIEW_OUTPUT)

# Take the library name off the driving cells
# The writer names the first corner's library, which a session of another corner lacks, while the cell
# name alone is found in every corner's Liberty.
set channel [open $::env(VIEW_OUTPUT) r]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $::env(VIEW_OUTPUT) w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $::env(VIEW_OUTPUT), $count driving cells left to each corner's library"
