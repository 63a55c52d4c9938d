# Base floorplan written out as records for a later revision

source [file dirname [info script]]/base_floorplan.tcl
read_db $::env(DUMP_LAYOUT)
set file [open $::env(DUMP_RECORDS) w]
puts $file [join [floorplan_records [ord::get_db_block]] "\n"]
close $file
