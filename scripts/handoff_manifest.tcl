# Manifest of the hand-off views

if {[llength $argv] < 5} {
    puts stderr "usage: tclsh handoff_manifest.tcl OUT.txt SOURCE_DIR \"FLOW SOURCES\" \"VIEW SOURCES\" FILE..."
    exit 2
}
set files [lassign $argv out_path source_dir flow_sources view_sources]
set copies [dict create \
    xfmr_engine.gds final.gds xfmr_engine.odb final.odb xfmr_engine.spef final.spef approved_cells.txt approved_cells.txt]

# Return the last commit of a set of sources, marked when the work tree changes them and that counts
proc commit_of {sources {mark 1}} {
    set commit [exec git log -1 --format=%H -- {*}$sources]
    if {$commit eq ""} {
        error "handoff_manifest: no commit holds $sources"
    }
    if {$mark && [exec git status --porcelain -- {*}$sources] ne ""} {
        append commit "+changes"
    }
    return $commit
}
# The signed-off files were built before, so only the views' own sources can have changed since
set flow_commit [commit_of $flow_sources 0]
set view_commit [commit_of $view_sources]
puts "handoff_manifest: signed-off files from $flow_commit, views from $view_commit"

# A Tcl view is a copy of the script of that name in scripts/, and names that script's own commit
set rows {}
set scripts 0
foreach path $files {
    if {![file isfile $path]} {
        puts stderr "handoff_manifest: $path is missing"
        exit 1
    }
    set name [file tail $path]
    set sum [lindex [exec sha256sum $path] 0]
    if {[dict exists $copies $name]} {
        set commit $flow_commit
        set origin "copy of the signed-off [dict get $copies $name]"
    } elseif {[file extension $name] eq ".tcl"} {
        set script [file join scripts $name]
        if {![file isfile $script] || [lindex [exec sha256sum $script] 0] ne $sum} {
            puts stderr "handoff_manifest: $path is no copy of $script"
            exit 1
        }
        set commit [commit_of $script]
        set origin "copy of $script"
        incr scripts
    } else {
        set commit $view_commit
        set origin "written from the signed-off database"
    }
    lappend rows [format "%-28s %-64s %-48s %s" $name $sum $commit $origin]
}

set lines [list "# Hand-off views of the block from $source_dir" \
    "# A view's commit is the last one that changed its sources, marked +changes where the work tree changed them" \
    "# when the view was written. The signed-off copies name the last commit that changed the flow's sources."]
if {$scripts} {
    lappend lines "# A script's copy names the last commit that changed the script."
}
lappend lines [format "%-28s %-64s %-48s %s" file sha256 commit origin] {*}$rows
set channel [open $out_path w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff_manifest: [llength $files] files in $out_path"
