# Memory clock gates of the database to hand off

set corners {slow}
source flow/corners.tcl
source flow/l4_lp_gates.tcl
set database [file join $::env(HANDOFF_SOURCE) final.odb]
read_db $database

# Find every gate from its memory pin, and stop on a database without them
if {[catch {memory_gates $::env(L4_LP_MEMORY_GATES)} message]} {
    puts "l4_lp_handoff_gates: FAIL, $database is not the level's: $message"
    exit 1
}
puts "l4_lp_handoff_gates: $database has $::env(L4_LP_MEMORY_GATES) memory clock gates, one in front of each memory clock pin"
