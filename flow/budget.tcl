# Setup budget of a routed layout at a clock period of its own: every endpoint of the functional
# mode at the slow corner with slack under a margin, each with the stages of its worst path.
# BUDGET_ODB and BUDGET_SPEF name the layout and its slow parasitics, BUDGET_PERIOD the period in
# ps, BUDGET_MARGIN the margin in ps and BUDGET_JSON the paths to write. The constraints are
# FUNC_SDC with only the period of clk_core changed.
source [file join [file dirname [info script]] common.tcl]

set period $::env(BUDGET_PERIOD)
set margin $::env(BUDGET_MARGIN)

set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set count [regsub {(create_clock -name clk_core -period )[0-9.]+} $text "\\1$period" text]
if {$count != 1} {
  error "$::env(FUNC_SDC): no single create_clock of clk_core to give the period $period"
}
set sdc [file rootname $::env(BUDGET_JSON)].sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_kit slow
read_db $::env(BUDGET_ODB)
read_constraints $sdc
set_propagated_clock [all_clocks]
source $rc_script
read_spef $::env(BUDGET_SPEF)

# the worst path of every endpoint under the margin, each point with its cell and arrival, for
# flow/budget.py to group by path class
report_checks -path_delay max -format json -group_count 100000 -endpoint_count 1 \
  -slack_max $margin > $::env(BUDGET_JSON)
report_worst_slack -max
