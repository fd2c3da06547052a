# The clock group report on a saved stage of the top, with the session damaged three ways. Each must stop the report.
set handle [open flow/steps/clock_report.tcl]
set script [read $handle]
close $handle
if {[string first {report_clock_groups $stage} $script] < 0} {
  error "flow/steps/clock_report.tcl no longer ends with report_clock_groups"
}
eval [string map [list {report_clock_groups $stage} {}] $script]

set failures 0
proc expect_stop {case pattern body} {
  if {![catch {uplevel #0 $body} message]} {
    puts "FAIL $case: the report went through"
    incr ::failures
  } elseif {![string match $pattern $message]} {
    puts "FAIL $case: stopped for another reason: $message"
    incr ::failures
  } else {
    puts "PASS $case: $message"
  }
}

# IDEAL LATENCIES
# A loop register, an SRAM clock pin and the cfg_clk gate keep a latency of their own, as before the tree is built.
set held [get_pins {u_bank2.u_update.loop_arrivals_q[0]$_SDFF_PP0_/CLK u_bank0.u_post.g_ring[0].u_ring_ram.u_macro/rclk}]
lappend held {*}[get_pins u_cfg_clock.u_gate.u_icg/CLK]
set_clock_latency -clock core_clk 0 $held
expect_stop ideal_latency "*3 scheduled sinks, clock gates or dividers are timed with an ideal latency*" {
  report_clock_groups bad_latency
}
unset_clock_latency -clock core_clk $held

# EMPTY GROUP
set clock_group_banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4}
expect_stop empty_group "*no sinks in u_bank4 loop, u_bank4 sram, u_bank4 other*" {
  report_clock_groups bad_bank
}
set clock_group_banks {u_bank0 u_bank1 u_bank2 u_bank3}

# UNREADABLE CONSTRAINTS
rename write_sdc write_sdc_kept
proc write_sdc {args} {
  close [open [lindex $args end] w]
}
expect_stop unreadable_sdc "*hold no clock*" {
  report_clock_groups bad_sdc
}
rename write_sdc {}
rename write_sdc_kept write_sdc

# The undamaged session still reports.
if {[catch {report_clock_groups good} message]} {
  puts "FAIL good: $message"
  incr failures
} else {
  puts "PASS good: the undamaged session reports"
}
puts [expr {$failures ? "CLOCK REPORT BAD FAIL ($failures cases)" : "CLOCK REPORT BAD PASS (3 of 3 damages stopped the report)"}]
exit [expr {$failures ? 1 : 0}]
