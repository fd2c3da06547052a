source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl
source flow/$flow_level/clock.tcl

# A saved stage timed as its own step timed it at the end: the tree and the global route on estimated wires, the
# routed stages on the extraction that they wrote.
set stage [flow_setting FLOW_STAGE]
if {$stage ni {8_cts 9_grt 10_route 11_eco}} {
  error "FLOW_STAGE must be 8_cts, 9_grt, 10_route or 11_eco, not $stage"
}
load_clocked_stage
if {$stage ne "10_route"} {
  flat_budgets
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# WIRES
switch $stage {
  8_cts {
    set_clock_wires
    estimate_parasitics -placement
  }
  9_grt {
    # The global routes are not kept in the database, so they are read back from the guides of the step.
    set_clock_wires
    read_guides [file rootname [flow_setting FLOW_IN]].guide
    estimate_parasitics -global_routing
  }
  default {
    set spef [flow_setting FLOW_SPEF]
    if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
      read_spef -corner slow $spef
      read_spef -corner fast $spef
    } else {
      read_spef $spef
    }
  }
}

report_clock_groups $stage
