set here [file dirname [file normalize [info script]]]
source $here/layout_views.tcl
read_def $::env(SOURCE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a case finds its names below ::top_prefix at either level
source [file join $here .. flow hierarchy.tcl]
source $::env(CASE)

write_def $::env(BAD_DEF)
