if {[llength $argv] < 3} {
    puts stderr "usage: eq_netlist.tcl IN.v OUT.v PORT..."
    exit 2
}
lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    puts stderr "eq_netlist: no module header in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$header] ,] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "eq_netlist: $source has no port $port"
        exit 1
    }
    set names [lsearch -all -inline -not -exact $names $port]
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
        puts stderr "eq_netlist: no output declaration of $port"
        exit 1
    }
}
set text [string replace $text {*}$header [join $names ",\n    "]]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
