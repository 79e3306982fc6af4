# Abstract LEF of the routed top for the chip top
# Reads TOP_LEF_DB and writes TOP_LEF_OUT; fails unless the LEF holds the
# macro channelizer with a pin for every port of the database.

if {![info exists ::env(TOP_LEF_DB)] || ![file readable $::env(TOP_LEF_DB)]} {
  puts "FAIL cannot run: database TOP_LEF_DB is not given or missing"
  exit 2
}
read_db $::env(TOP_LEF_DB)
set block [ord::get_db_block]
if {[$block getName] ne "channelizer"} {
  puts "FAIL the database holds [$block getName], not channelizer"
  exit 1
}
file delete -force $::env(TOP_LEF_OUT)
write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF_OUT)

set channel [open $::env(TOP_LEF_OUT)]
set text [read $channel]
close $channel
set pins [regexp -all -line {^\s*PIN \S+} $text]
set ports [llength [$block getBTerms]]
if {![regexp -line {^MACRO channelizer$} $text] || $pins != $ports} {
  puts "FAIL [file tail $::env(TOP_LEF_OUT)]: MACRO channelizer [expr {[regexp -line {^MACRO channelizer$} $text] ? {found} : {missing}}], $pins pins for $ports ports"
  exit 1
}
puts "top_lef: [file tail $::env(TOP_LEF_OUT)] with $pins pins for $ports ports"
exit 0
