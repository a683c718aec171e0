# Output ports off a netlist

# Usage: tclsh drop_outputs.tcl IN.v OUT.v PORT..
# Each port is taken out of the top's port list and declared as a wire, so its driver stays.
lassign $argv source target
set ports [lrange $argv 2 end]
if {$target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh drop_outputs.tcl IN.v OUT.v PORT.."
    exit 2
}

# Read the netlist
set channel [open $source r]
set text [read $channel]
close $channel

foreach port $ports {
    # Find the declaration
    set pattern "\n(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+[string map {\[ \\\[ \] \\\]} $port]\\s*;"
    if {![regexp -indices $pattern $text]} {
        puts stderr "drop_outputs: no output $port in $source"
        exit 1
    }

    # Declare it as a wire
    regsub $pattern $text "\n\\1wire\\2 $port;" text

    # Take it out of the port list
    if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
        puts stderr "drop_outputs: no module header in $source"
        exit 1
    }
    lassign $list first last
    set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
    set kept [lsearch -all -inline -exact -not $names $port]
    if {[llength $kept] == [llength $names]} {
        puts stderr "drop_outputs: $port is not in the port list of $source"
        exit 1
    }
    set text [string replace $text $first $last [join $kept ", "]]
    puts "drop_outputs: $port is now a wire"
}

# Write the copy
set channel [open $target w]
puts -nonewline $channel $text
close $channel
