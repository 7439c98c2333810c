# Every pin of a netlist must take its activity from a SAIF file: the
# count of pins left without is read from the timer's own report.
suppress_msg 1212

foreach library $::env(ANNOTATION_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(ANNOTATION_NETLIST) {
  read_verilog $netlist
}
link_design $::env(ANNOTATION_TOP)
read_saif -scope $::env(ANNOTATION_SCOPE) $::env(ANNOTATION_SAIF)

# The report leaves out the line of a source that annotated nothing.
with_output_to_variable text { report_activity_annotation }
if {![regexp {(?n)^saif\s+(\d+)} $text -> annotated]} {
  set annotated 0
}
if {![regexp {(?n)^unannotated\s+(\d+)} $text -> unannotated]} {
  puts "FAIL  virus_annotation  the annotation report is not read:\n$text"
  exit 1
}
if {$annotated == 0 || $unannotated > 0} {
  puts "FAIL  virus_annotation  $annotated pins annotated from $::env(ANNOTATION_SAIF), $unannotated not"
  exit 1
}
puts "pass  virus_annotation  all $annotated pins annotated from $::env(ANNOTATION_SAIF)"
