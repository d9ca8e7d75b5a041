# Hand-off netlist, SPEF and constraints of one mode and corner in OpenSTA alone
# Usage: RSE_ROOT=. RSE_HANDOFF=dir RSE_PLATFORM=kit RSE_MODE=func RSE_CORNER=slow RSE_LOG=log
#        RSE_SIGNOFF_REPORT=report.json sta -exit flow/rse_handoff_sta.tcl
# RSE_SDC names other constraints than the hand-off file of the mode and corner.

set check check_handoff_sta
set handoff $::env(RSE_HANDOFF)
set mode $::env(RSE_MODE)
set corner $::env(RSE_CORNER)
set constraints $handoff/rse_${mode}_${corner}.sdc
if {[info exists ::env(RSE_SDC)] && $::env(RSE_SDC) ne ""} {
  set constraints $::env(RSE_SDC)
}
set label "$check: $corner $mode"
source $::env(RSE_ROOT)/flow/rse_handoff_liberty.tcl

# Sign-off extracts its own parasitics from the database and the flow's SPEF
# comes from the same rules, so the two agree to rounding.
set tolerance_ps 0.5

# The plain SDC commands that the hand-off files may hold
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_groups set_clock_transition set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_units
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Sign-off's figure for this mode and corner, in ps
proc signoff_slack {report side} {
  global mode corner
  set name "${side}_slack_${mode}_[dict get {slow SS fast FF typical TT} $corner]_ns"
  set pattern [format {"%s"\s*:\s*\{\s*"value"\s*:\s*(-?[0-9.eE+-]+)} $name]
  if {![regexp $pattern [read_text $report] -> value]} {
    error "$report has no figure $name"
  }
  return [expr {1e3 * $value}]
}

proc main {} {
  global handoff mode corner constraints label sdc_commands tolerance_ps

  # The file must stand alone: plain SDC commands, nothing sourced or defined
  set text [string map [list "\\\n" " "] [read_text $constraints]]
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command eq "" || [string index $command 0] eq "#"} {
      continue
    }
    if {$command ni $sdc_commands} {
      error "[file tail $constraints] depends on another file or procedure: line $number begins with $command"
    }
  }

  handoff_read_liberty $::env(RSE_PLATFORM) $corner $handoff/work
  read_verilog $handoff/rse.v
  link_design rse

  # Warnings from the constraints go to the log and are counted there
  log_begin $::env(RSE_LOG)
  read_sdc $constraints
  log_end
  read_spef $handoff/rse.spef

  set warnings [regexp -all -line {^(Warning|Error)} [read_text $::env(RSE_LOG)]]
  puts "$label: warnings while reading [file tail $constraints] $warnings"
  if {$warnings > 0} {
    error "the constraints gave $warnings warnings or errors, see $::env(RSE_LOG)"
  }

  # Every endpoint is timed and every register clocked
  set setup_log [file rootname $::env(RSE_LOG)].check_setup.log
  log_begin $setup_log
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
  log_end
  set warnings [regexp -all -line {^(Warning|Error)} [read_text $setup_log]]
  puts "$label: check_setup warnings $warnings"
  if {$warnings > 0} {
    error "check_setup gave $warnings warnings, see $setup_log"
  }
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_cmd $side]}] [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  }
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label {*}$figures]
  report_checks -path_delay max -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -format end -group_path_count 1 -digits 1

  # Against sign-off's slacks of the same database
  set report $::env(RSE_SIGNOFF_REPORT)
  if {![file exists $report]} {
    error "no sign-off report at $report to compare with"
  }
  set misses 0
  foreach side {setup hold} own [list [lindex $figures 0] [lindex $figures 2]] {
    set signoff [signoff_slack $report $side]
    set difference [expr {$own - $signoff}]
    puts [format "%s: %s slack %.1f ps, sign-off %.1f ps, difference %+.1f ps (tolerance %.1f ps)" \
      $label $side $own $signoff $difference $tolerance_ps]
    if {abs($difference) > $tolerance_ps} {
      incr misses
    }
  }
  if {$misses > 0} {
    error "$misses slacks differ from sign-off's by more than $tolerance_ps ps"
  }
}

if {[catch {main} message]} {
  puts "$label: $message"
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
