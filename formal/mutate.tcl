# A lost reset is written as the register's own functional write taking effect in the reset cycles too, which is
# what the reset seen low by that one statement gives. The register's start value stays free.
set mutations {
    entry_words_reset {
        merger_radio_queue.v
        {entry_words[k] <= 6'd0;}
        {if (detach) entry_words[tail_last] <= latest_words;}
    }
    entry_region_reset {
        merger_radio_queue.v
        {entry_region[k] <= 2'd0;}
        {if (push) entry_region[tail] <= rx_slot_region;}
    }
    d_cut_words {
        merger_bank_copy.v
        {assign d_cut = d_bad & (d_words_now <= {1'b0, d_last_index});}
        {assign d_cut = d_bad & 1'b1;}
    }
}

proc occurrences {text pattern} {
    set count 0
    set start 0
    while {[set found [string first $pattern $text $start]] >= 0} {
        incr count
        set start [expr {$found + [string length $pattern]}]
    }
    return $count
}

set source [lindex $argv 0]
set mutation [lindex $argv 1]

set handle [open $source r]
set text [read $handle]
close $handle

# module copy under its own name
set module [file rootname [file tail $source]]
set header "module $module ("
if {[occurrences $text $header] != 1} {
    error "mutate: $source does not declare module $module once"
}
set text [string map [list $header "module ${module}_mutant ("] $text]

if {$mutation ne ""} {
    if {![dict exists $mutations $mutation]} {
        error "mutate: no mutation $mutation"
    }
    lassign [dict get $mutations $mutation] file original replacement
    if {$file ne [file tail $source]} {
        error "mutate: $mutation belongs to $file, not $source"
    }
    if {[occurrences $text $original] != 1} {
        error "mutate: '$original' is not found exactly once in $source"
    }
    set text [string map [list $original $replacement] $text]
    puts "mutate: $mutation in ${module}_mutant: '$original' -> '$replacement'"
} else {
    puts "mutate: ${module}_mutant is an unchanged copy"
}

set handle [open ${module}_mutant.v w]
puts -nonewline $handle $text
close $handle
