set output [lindex $argv 0]
set files [lrange $argv 1 end]

# rows by interface and clock, corners in the order given
set order {}
set rows {}
foreach file $files {
  if {![file readable $file]} {
    puts "port_clocks_table: $file is missing"
    exit 1
  }
  set channel [open $file]
  set header [split [gets $channel] \t]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      puts "port_clocks_table: $file: cannot read line: $line"
      exit 1
    }
    foreach key $header value $fields { dict set row $key $value }
    set key [list [dict get $row interface] [dict get $row clock]]
    if {$key ni $order} { lappend order $key }
    dict lappend rows $key [lmap column {corner registers min mean max skew offset} { dict get $row $column }]
  }
  close $channel
}
if {![llength $order]} {
  puts "port_clocks_table: no rows in $files"
  exit 1
}

set header {interface clock corner registers min mean max skew offset}
set lines {}
foreach key $order {
  foreach entry [dict get $rows $key] { lappend lines [list {*}$key {*}$entry] }
}
set widths [lmap column $header { string length $column }]
foreach line $lines {
  set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set text [list $rule [string trimright [join [lmap width $widths cell $header { format "%-*s" $width $cell }] "  "]] $rule]
foreach line $lines {
  lappend text [string trimright [join [lmap width $widths cell $line { format "%-*s" $width $cell }] "  "]]
}
lappend text $rule
set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
