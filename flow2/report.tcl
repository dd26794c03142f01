source flow2/settings.tcl
source flow2/corners.tcl
read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# the final layout on the parasitics of sign-off's extractor and rules (scripts/extract.tcl)
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# lines of check_setup (unconstrained endpoints, unclocked registers, loops), and signal nets without a wire
with_output_to_variable text { check_setup }
set setup_lines [llength [regexp -all -inline -line {\S.*} $text]]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set summary [open $reports/7_eco_summary.txt]
regexp -line {^router_violations (\d+)} [read $summary] -> violations
close $summary
report_stage 8_final [list check_setup_lines $setup_lines unrouted_nets $unrouted router_violations $violations]
