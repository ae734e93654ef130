# Clock latency at the registers at one corner

set check_name "final report"
source [file join [file dirname [info script]] timing_session.tcl]
if {$spef eq "none"} {
  fail "the clock latency needs a routed layout and its extracted parasitics"
}

# Each sink's latency is taken midway between its early and late arrival, with the constraints'
# derates, as the port budgets count it.
set table [open [setting LATENCY_TABLE] w]
puts $table [join [list source $corner $design $parasitics] \t]
foreach clock {clk pclk} {
  set groups [dict create registers {} srams {}]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    set group [expr {[$master isBlock] ? "srams" : "registers"}]
    dict lappend groups $group [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      if {$group eq "registers"} {
        fail "no register on $clock"
      }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $table [join [list latency $corner $clock $group [llength $values] \
      [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]]] \t]
  }
}
close $table
