lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The port list ends at the first ");". A removed output stays declared as a wire, since its driver
# still names it.
set header_end [string first ");" $text]
if {$header_end < 0} {
  puts stderr "remove_ports: no module header in $source"
  exit 1
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
  set before $header
  regsub -all "(\\(\\s*|,\\s*)$port\\s*(?=\[,)\])" $header {\1} header
  regsub {\(\s*,\s*} $header {(} header
  regsub {,\s*\)} $header {)} header
  if {$header eq $before} {
    puts stderr "remove_ports: $port is not a port of [lindex [regexp -inline {module\s+(\S+)} $header] 1]"
    exit 1
  }
  if {![regsub "\\moutput(\\s+\\\[\\d+:\\d+\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    puts stderr "remove_ports: no output declaration of $port"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
