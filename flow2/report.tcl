source flow2/settings.tcl
source flow2/corners.tcl
read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# the final layout on the parasitics of sign-off's extractor and rules (scripts/extract.tcl)
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Lines of check_setup (unconstrained endpoints, unclocked registers, loops), and signal nets without a wire.
# The spare flops' clock pins are tied low until a fix uses them, so they are counted apart; any other pin in
# that group counts as a line.
source flow/eco_settings.tcl
with_output_to_variable text { check_setup -verbose }
set setup_lines 0
set spare_unclocked 0
set group ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ unclocked register} $line]} {
        set group unclocked
        continue
    }
    if {[regexp {^\S} $line]} { set group "" }
    if {![regexp {\S} $line]} continue
    if {$group eq "unclocked" && [regexp "^\\s+${spare_prefix}_\\d+_\\w+/CLK\$" $line]} {
        incr spare_unclocked
        continue
    }
    incr setup_lines
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set summary [open $reports/7_eco_summary.txt]
regexp -line {^router_violations (\d+)} [read $summary] -> violations
close $summary
report_stage 8_final [list check_setup_lines $setup_lines spare_unclocked_pins $spare_unclocked unrouted_nets $unrouted router_violations $violations]
