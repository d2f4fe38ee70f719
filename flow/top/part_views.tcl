# =====================================================================
# part_views.tcl
# Run-time copies of the partition timing views
# =====================================================================

# tclsh flow/top/part_views.tcl PERIOD_PS FOLDER VIEW.lib...
#
# A view written before the partition's clock tree carries the delay of
# its one unbuffered clock net as insertion delay (min and
# max_clock_tree_path, up to several nanoseconds), while its data arcs
# treat the inner registers as clocked at the pin. With an ideal clock
# the top subtracts that delay from every partition input's required
# time, and the tree builder would balance to it. When any view's
# insertion delay exceeds the period, the copies of all views leave
# those arcs out. Views from the built tree are copied unchanged.

set argv [lassign $argv period folder]

proc clock_tree_group {text} {
    return [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $text]
}

# Each view as lines, with every timing group folded into one item
set views {}
set longest 0.0
foreach source $argv {
    set input [open $source]
    set lines [split [read $input] "\n"]
    close $input
    set items {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth == 0} {
            lappend items $line
            continue
        }
        lappend group $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth > 0} {
            continue
        }
        set text [join $group "\n"]
        lappend items $text
        if {[clock_tree_group $text]} {
            foreach {match value} [regexp -all -inline {values\s*\(\s*"([-0-9.eE+]+)"\s*\)} $text] {
                set longest [expr {max($longest, $value)}]
            }
        }
    }
    lappend views $source $items
}

set drop [expr {$longest > $period}]
foreach {source items} $views {
    set kept {}
    foreach item $items {
        if {!($drop && [clock_tree_group $item])} {
            lappend kept $item
        }
    }
    set output [open [file join $folder [file tail $source]] w]
    puts -nonewline $output [join $kept "\n"]
    close $output
}
if {$drop} {
    puts "insertion delay up to $longest ps exceeds the $period ps period: clock tree path arcs left out"
} else {
    puts "insertion delay up to $longest ps: views copied unchanged"
}
