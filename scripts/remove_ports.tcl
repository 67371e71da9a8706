# Copy a netlist with some output ports turned into plain wires
# usage: tclsh remove_ports.tcl IN OUT PORT...

lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

# port list of the first module
set open [string first ( $text]
set close [string first ) $text $open]
set names [lmap name [split [string range $text $open+1 $close-1] ,] { string trim $name }]
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
set text [string replace $text $open $close "([join $kept {, }])"]

# declarations
foreach port $ports {
    set pattern [format {\n(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;} $port]
    regsub -all $pattern $text "\n\\1wire\\2 $port;" text
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
