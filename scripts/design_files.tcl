# Source list from the design description

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh design_files.tcl DESIGN_JSON OUT_LIST"
    exit 2
}
lassign $argv design_json out_list

set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel

# Write include folders, then the sources in their order
set lines {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach folder [dict get $design inc] {
        lappend lines "+incdir+$folder"
    }
}
foreach file [dict get $design files] {
    if {![file exists $file]} {
        puts stderr "design_files: $file is listed but missing"
        exit 1
    }
    lappend lines $file
}
set channel [open $out_list w]
puts $channel [join $lines "\n"]
close $channel
puts "design_files: [llength [dict get $design files]] sources for [dict get $design top]"
