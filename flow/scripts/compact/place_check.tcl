# Placement check of the compact variant
#
# The spare flops' clock pins are tied low, so check_setup lists them as
# unclocked register pins. The base check runs with that warning taken out
# of check_setup's report when the spare flops are all that it lists; any
# other unclocked pin still fails.

rename check_setup check_setup_with_spares
proc check_setup {args} {
  # The base check has a redirect open for this report
  set earlier [sta::redirect_string_end]
  sta::redirect_string_begin
  check_setup_with_spares {*}$args
  set lines [split [sta::redirect_string_end] \n]

  set kept {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      set pins [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
      if {[llength [lsearch -all -regexp $pins {^\s+spare_c\d+_flop/CLK$}]] == $count} {
        puts "Placement check: $count spare flops, clocks tied low, left out of the unclocked pins"
        incr index $count
        continue
      }
    }
    lappend kept $line
  }
  sta::redirect_string_begin
  sta::report_line [string trimright "$earlier[join $kept \n]"]
}

source [file join [file dirname [info script]] .. place_check.tcl]
