set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set layout $::env(HANDOFF_DEF)
set parasitics $::env(HANDOFF_PARASITICS)
set constraints $::env(HANDOFF_CONSTRAINTS)/$level.$mode.sdc
set signed $::env(HANDOFF_SIGNED)
set out $::env(HANDOFF_OUT)
set corners {SS TT FF}
set ::helper /opt/signoff/sdc.tcl

# every threshold voltage, since the speed grade's layouts hold SLVT cells
set threshold_voltages {RVT LVT SLVT}
source flow/common/platform.tcl
suppress_message STA 1212

# the signed-off layout with sign-off's own extraction at every corner
read_platform $corners
foreach lef [expr {[info exists ::env(HANDOFF_LEFS)] ? $::env(HANDOFF_LEFS) : {}}] { read_lef $lef }
foreach lib [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : {}}] {
  regexp {_(SS|TT|FF)\.lib$} $lib -> corner
  read_liberty -corner $corner $lib
}
read_def $layout
foreach corner $corners { read_spef -corner $corner $parasitics/$corner.spef }

# the helper's answers, recorded call by call as the constraints are read
set ::clock_tree_built 1
set ::handoff_answers {}
rename ::source ::handoff_source
proc ::source {args} {
  set result [uplevel 1 [list ::handoff_source {*}$args]]
  if {[file normalize [lindex $args end]] eq [file normalize $::helper] && [info commands ::handoff_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::handoff_at_mean_arrival
    proc ::at_mean_arrival {clock} {
      set answer [::handoff_at_mean_arrival $clock]
      lappend ::handoff_answers $clock $answer
      return $answer
    }
  }
  return $result
}
sta::redirect_string_begin
set failed [catch { read_sdc $constraints } result]
set messages [sta::redirect_string_end]
rename ::source {}
rename ::handoff_source ::source
puts -nonewline $messages
if {$failed} { error "$constraints: $result" }
if {[regexp -nocase {warning|error} $messages]} { error "$constraints: reading it gave messages" }

# Each corner refers to the pin that sign-off's session of that corner took,
# as its constraints as read record it. The helper ranks pins by the middle of
# early and late arrival, and pins that tie there can differ by picoseconds in
# the late arrival that a max delay counts from.
proc signed_pins {file} {
  if {![file readable $file]} { error "$file is missing" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {whole clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $clock $pin 1
  }
  return $pins
}

# the committed file, where the constraints folder holds a link to it
set committed $constraints
if {[file type $constraints] eq "link"} { set committed [file join [file dirname $constraints] [file readlink $constraints]] }
set committed [file normalize $committed]
if {[string first [pwd]/ $committed] == 0} { set committed [string range $committed [string length [pwd]/] end] }

set source [open $constraints]
set lines [split [read $source] \n]
close $source

foreach corner $corners {
  # the reference pin of each clock at this corner
  set record $signed/timing/$mode/$corner/effective.sdc
  set pins [signed_pins $record]
  set resolved {}
  set notes {}
  dict for {clock answer} $::handoff_answers {
    if {[lindex $answer 0] ne "-clock" || [llength $answer] ni {2 4}} { error "at_mean_arrival $clock returned $answer" }
    set text "-clock [lindex $answer 1]"
    if {[llength $answer] == 4} {
      if {![dict exists $pins $clock]} { error "$record: no port delay of $clock refers to a pin" }
      if {[dict size [dict get $pins $clock]] != 1} { error "$record: $clock refers to [dict size [dict get $pins $clock]] pins" }
      set name [lindex [dict keys [dict get $pins $clock]] 0]
      if {[llength [get_pins -quiet $name]] != 1} { error "$record: reference pin $name is not in [file tail $layout]" }
      if {[regexp {[{}\\]} $name]} { error "reference pin $name can't stand in braces" }
      set text "$text -reference_pin \[get_pins {$name}\]"
      lappend notes [format "# %s: reference pin %s, mean arrival %.1f ps" $clock $name [mean_clock_arrival $clock $corner]]
    } elseif {[dict exists $pins $clock]} {
      error "$record: $clock refers to a pin where the helper gave none"
    }
    dict set resolved $clock "\[list $text\]"
  }

  # the committed file with the helper taken out
  set output {}
  set calls 0
  foreach line $lines {
    if {[regexp "^\\s*source\\s+[string map {. \\.} $::helper]\\s*$" $line]} {
      lappend output "# the clock tree is built, so clocks propagate"
      lappend output "set_propagated_clock \[all_clocks\]"
      continue
    }
    while {[regexp {\[at_mean_arrival\s+([^]\s]+)\s*\]} $line whole clock]} {
      if {![dict exists $resolved $clock]} { error "$constraints: at_mean_arrival $clock was never called in the session" }
      set at [string first $whole $line]
      set line [string replace $line $at [expr {$at + [string length $whole] - 1}] [dict get $resolved $clock]]
      incr calls
    }
    if {[regexp {mean_clock_arrival|at_mean_arrival|clock_arrival::|\msource\M} $line]} {
      error "$constraints: can't resolve: [string trim $line]"
    }
    lappend output $line
  }
  if {$calls != [dict size $resolved]} { error "$constraints: [dict size $resolved] helper calls in the session, $calls in the text" }

  set file $out/${level}_$corner.$mode.sdc
  set handle [open $file w]
  puts $handle "# $level, $mode mode at $corner: $committed with the clock arrival helper resolved on"
  puts $handle "# [file tail $layout] [lindex [exec sha256sum $layout] 0], written by scripts/handoff_sdc.tcl"
  puts $handle "# each reference pin is the one that sign-off's $mode session at $corner took, nearest the mean arrival there"
  foreach note $notes { puts $handle $note }
  puts $handle ""
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "handoff sdc: $file, [dict size $resolved] helper calls resolved"
}
