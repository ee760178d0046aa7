lassign $argv target

# The symbol stream register keeps its data reset but loses that of sym_valid, which then
# stays unknown from power-up until the first symbol.
file mkdir $target
foreach source [glob rtl/*.v] {
    set handle [open $source]
    set text [read $handle]
    close $handle
    if {[file tail $source] eq "symbol_out.v"} {
        set reset "      sym_valid <= 1'b0;\n      sym_data <= 64'd0;"
        if {[string first $reset $text] < 0} { error "no reset of sym_valid in $source" }
        set text [string map [list $reset "      sym_data <= 64'd0;"] $text]
    }
    set handle [open $target/[file tail $source] w]
    puts -nonewline $handle $text
    close $handle
}
puts "xprop_bad: sym_valid without reset in $target/symbol_out.v"
