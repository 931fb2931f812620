# ============================================================================
# period.tcl : the clk period of the level, from its design description
# ============================================================================

# Sourced by func.sdc and shift.sdc. DESIGN_JSON names the level's design
# description, relative to the project's root (the folder above this one) or
# absolute: the make include exports it, and each mode of a sign-off
# configuration sets it. Its clocks entry for the
# port clk holds the one period setting of the level, and every figure that
# follows from the period is derived here, in ps:
#   clk_period     the period of clk in functional mode
#   clk_half       half the period: the scan and rst_n port budgets
#   stream_budget  half the period rounded down to a whole ps: the stream
#                  and report budgets in and out (444 ps at 888.8 ps, 400 ps
#                  at 800 ps, the specification's figures)
#   clk_bound      one period: the bound of the clk-hclk crossings and of
#                  rst_n, in functional and in shift mode

if {![info exists ::env(DESIGN_JSON)] || $::env(DESIGN_JSON) eq ""} {
  error "period.tcl: DESIGN_JSON is not set, so the clk period is unknown"
}
set period_json [file join [file dirname [file dirname [info script]]] $::env(DESIGN_JSON)]
set period_file [open $period_json r]
set period_text [read $period_file]
close $period_file

if {![regexp {\{[^{}]*"port"\s*:\s*"clk"[^{}]*\}} $period_text clk_entry]} {
  error "period.tcl: $::env(DESIGN_JSON) has no clocks entry for clk"
}
if {![regexp {"period_ns"\s*:\s*([0-9]+(\.[0-9]+)?)} $clk_entry -> clk_period_ns]} {
  error "period.tcl: the clk entry of $::env(DESIGN_JSON) has no period_ns"
}

set clk_period    [expr {round($clk_period_ns * 10000.0) / 10.0}]
set clk_half      [expr {$clk_period / 2.0}]
set stream_budget [expr {floor($clk_half)}]
set clk_bound     $clk_period
