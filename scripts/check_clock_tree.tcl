array set skew_limit {clk_dsp 0.6 clk_conv 0.8 clk_sys 0.8 clk_ring 0.8}
set insertion_limit 2.7
set clocks {clk_dsp clk_conv clk_sys clk_ring}
set corners {slow typ fast}

# ONE CORNER A SESSION
# Each corner is timed in its own session with only that corner's Liberty loaded, so that every
# arrival is that corner's alone. Without CLOCK_CORNER the script starts one session for each
# corner and judges what they print.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)

    # LIBERTY
    # The typical files sit beside the slow ones and differ only in the corner's name.
    switch $corner {
        slow { set libraries [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] }
        fast { set libraries [list $::env(FAST_STDCELL_LIB) {*}$::env(FAST_SRAM_LIBS)] }
        typ {
            set libraries {}
            foreach slow [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] {
                if {![regsub {slow_1p08V_125C\.lib$} $slow typ_1p20V_25C.lib typical]} {
                    error "cannot name the typical Liberty beside $slow"
                }
                lappend libraries $typical
            }
        }
        default { error "unknown corner $corner" }
    }
    foreach library $libraries {
        if {![file readable $library]} { error "missing Liberty $library" }
        read_liberty $library
    }

    # DATABASE AND CONSTRAINTS
    read_db $::env(CLOCK_DB)
    if {[ord::get_db_block] eq "NULL"} { error "no block in $::env(CLOCK_DB)" }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach clock $clocks {
        if {[get_clocks -quiet $clock] eq ""} { error "the constraints define no clock $clock" }
        if {![get_property [get_clocks $clock] is_propagated]} { error "$clock is not propagated" }
    }

    # PARASITICS
    set spef_name CLOCK_SPEF_[string toupper $corner]
    if {[info exists ::env($spef_name)] && $::env($spef_name) ne ""} {
        read_spef $::env($spef_name)
        puts "PARASITICS $corner read from $::env($spef_name)"
    } else {
        estimate_parasitics -placement
        puts "PARASITICS $corner estimated from placement, no $spef_name given"
    }

    # SINKS
    # Every register clock pin, and every SRAM clock pin but the tied-off BIST clocks.
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
            lappend sinks [list $pin sram]
        } else {
            lappend sinks [list $pin registers]
        }
    }
    set sram_pins [lmap sink $sinks {if {[lindex $sink 1] ne "sram"} continue; get_full_name [lindex $sink 0]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] eq "NULL"} continue
            set full_name [string map {\\ ""} [$inst getName]]/$name
            if {$full_name ni $sram_pins} { puts "MISS $corner $full_name is not a clock pin for the timer" }
        }
    }

    # SRAM WINDOW SLACKS
    # Worst slacks at the SRAM inputs and of the read paths that leave the SRAM outputs, taken with
    # the constraints' derates as sign-off times them. Pins without a constrained path (the tied
    # BIST, mask and delay inputs, unused outputs) are left out.
    set sram_cells [lsort -unique [get_cells -of_objects [lmap sink $sinks {
        if {[lindex $sink 1] ne "sram"} continue
        lindex $sink 0
    }]]]
    set window_sets {input_hold input slack_min input_setup input slack_max read_setup output slack_max read_hold output slack_min}
    foreach {bound direction property} $window_sets {
        set count 0
        set worst ""
        foreach cell $sram_cells {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] ne $direction} continue
                if {[get_property $pin is_clock]} continue
                set slack [get_property $pin $property]
                if {![string is double -strict $slack]} {
                    puts "MISS $corner [get_full_name $pin] has no readable $property ('$slack')"
                    continue
                }
                if {abs($slack) >= 1e6} continue
                incr count
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        if {$count == 0} {
            puts "WINDOW $corner $bound 0"
        } else {
            puts [format "WINDOW %s %s %d %.6f %s" $corner $bound $count $worst $worst_pin]
        }
    }

    # ARRIVALS
    # Derates come off, so that the figures are the tree's own delays as the limits mean them.
    unset_timing_derate
    foreach sink $sinks {
        lassign $sink pin group
        set clock_names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clock_names] != 1 || ![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6} {
            puts "MISS $corner [get_full_name $pin] has no single propagated arrival (clocks '$clock_names', arrival $arrival)"
            continue
        }
        lappend arrivals($clock_names,$group) $arrival
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "MISS $corner [get_full_name $pin] has no readable slew ('$slew')"
            continue
        }
        if {![info exists worst_slew($clock_names,$group)] || $slew > [lindex $worst_slew($clock_names,$group) 0]} {
            set worst_slew($clock_names,$group) [list $slew [get_full_name $pin]]
        }
    }
    foreach clock $clocks {
        foreach group {registers sram} {
            if {[info exists worst_slew($clock,$group)]} {
                puts [format "SLEW %s %s %s %.6f %s" $corner $clock $group {*}$worst_slew($clock,$group)]
            }
        }
    }
    foreach clock $clocks {
        foreach group {registers sram} {
            if {![info exists arrivals($clock,$group)]} {
                puts "SINKS $corner $clock $group 0"
                continue
            }
            set values $arrivals($clock,$group)
            set sum 0.0
            foreach value $values { set sum [expr {$sum + $value}] }
            puts [format "SINKS %s %s %s %d %.6f %.6f %.6f" $corner $clock $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
        }
    }
    puts "CORNER DONE $corner"
    exit 0
}

set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}
proc fail {text} {
    puts "CLOCK TREE FAIL: $text"
    exit 1
}

# CORNER SESSIONS
# The three sessions run side by side, one thread each, and write their own logs.
set openroad [auto_execok openroad]
if {$openroad eq ""} { fail "openroad is not on PATH" }
if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} { fail "no readable database in CLOCK_DB" }
file mkdir $::env(OUT_DIR)
set sessions {}
foreach corner $corners {
    set log [file join $::env(OUT_DIR) clock_tree_[file rootname [file tail $::env(CLOCK_DB)]]_$corner.log]
    set ::env(CLOCK_CORNER) $corner
    dict set sessions $corner [open |[list {*}$openroad -no_init -no_splash -threads 1 -exit [info script] >& $log] w]
    dict set logs $corner $log
}
unset ::env(CLOCK_CORNER)

set figures [dict create]
set windows [dict create]
set slews [dict create]
foreach corner $corners {
    # A session that fails is judged by its log below.
    catch {close [dict get $sessions $corner]}
    set file [open [dict get $logs $corner]]
    set lines [split [read $file] "\n"]
    close $file
    set done 0
    foreach line $lines {
        if {[regexp {^SINKS (\S+) (\S+) (\S+) 0$} $line -> line_corner clock group]} {
            dict set figures $corner $clock $group {0}
        } elseif {[regexp {^SINKS (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> line_corner clock group count low high mean]} {
            dict set figures $corner $clock $group [list $count $low $high $mean]
        } elseif {[regexp {^WINDOW (\S+) (\S+) 0$} $line -> line_corner bound]} {
            dict set windows $corner $bound {0}
        } elseif {[regexp {^WINDOW (\S+) (\S+) (\d+) (\S+) (\S+)$} $line -> line_corner bound count slack pin]} {
            dict set windows $corner $bound [list $count $slack $pin]
        } elseif {[regexp {^SLEW (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> line_corner clock group slew pin]} {
            dict set slews $corner $clock $group [list $slew $pin]
        } elseif {[regexp {^PARASITICS \S+ (.*)$} $line -> text]} {
            puts "$corner parasitics: $text"
        } elseif {[regexp {^MISS \S+ (.*)$} $line -> text]} {
            miss "$corner: $text"
        } elseif {[regexp {^CORNER DONE (\S+)$} $line -> line_corner] && $line_corner eq $corner} {
            set done 1
        } elseif {[regexp {^(SINKS|WINDOW|SLEW|PARASITICS|MISS|CORNER)} $line]} {
            miss "$corner: cannot read the line '$line'"
        }
    }
    if {!$done} {
        set errors [lsearch -all -inline -regexp $lines {^(Error|\[ERROR)}]
        miss "corner $corner cannot be loaded: [expr {[llength $errors] ? [lindex $errors 0] : "the session did not finish"}] (log [dict get $logs $corner])"
    }
}

# TABLE
set totals [dict create]
proc group_line {clock corner group values} {
    if {[lindex $values 0] == 0} {
        return [format "%-9s %-5s %-10s %6d" $clock $corner $group 0]
    }
    lassign $values count low high
    format "%-9s %-5s %-10s %6d %8.3f %8.3f %8.3f" $clock $corner $group $count $low $high [expr {$high - $low}]
}
puts ""
puts [format "%-9s %-5s %-10s %6s %8s %8s %8s" clock corner pins count "min ns" "max ns" "skew ns"]
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $figures $corner $clock registers] || ![dict exists $figures $corner $clock sram]} {
            if {[dict exists $figures $corner]} { miss "$clock $corner: no figures" }
            continue
        }
        set registers [dict get $figures $corner $clock registers]
        set sram [dict get $figures $corner $clock sram]
        set count [expr {[lindex $registers 0] + [lindex $sram 0]}]
        if {$count == 0} {
            miss "$clock $corner: no sinks"
            continue
        }
        set low [tcl::mathfunc::min {*}[lmap values [list $registers $sram] {if {[lindex $values 0] == 0} continue; lindex $values 1}]]
        set high [tcl::mathfunc::max {*}[lmap values [list $registers $sram] {if {[lindex $values 0] == 0} continue; lindex $values 2}]]
        puts [group_line $clock $corner all [list $count $low $high]]
        puts [group_line $clock $corner registers $registers]
        if {[lindex $sram 0] > 0} { puts [group_line $clock $corner sram $sram] }
        dict set totals $clock $corner [list $low $high]
    }
}

# CLOCK PIN SLEW
# Reported at every corner; sign-off judges the typical corner.
puts ""
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $slews $corner $clock registers]} {
            if {[dict exists $figures $corner]} { miss "$clock $corner: no clock pin slew" }
            continue
        }
        foreach group {registers sram} {
            if {![dict exists $slews $corner $clock $group]} continue
            lassign [dict get $slews $corner $clock $group] slew pin
            puts [format "%-9s %-5s %-10s worst clock pin slew %6.1f ps at %s" $clock $corner $group [expr {$slew * 1000}] $pin]
        }
    }
}

# SRAM CLOCK WINDOW
# The SRAM clock pins arrive early by E, the mean register arrival less the mean SRAM arrival.
# Moving them earlier by d adds d to the hold slack at the SRAM inputs and to the setup slack of
# the read paths, and takes d from the other two, so E may range over
# [E - min(input hold, read setup), E + min(input setup, read hold)].
set sram_clock clk_dsp
puts ""
foreach corner $corners {
    if {![dict exists $figures $corner $sram_clock sram] || [lindex [dict get $figures $corner $sram_clock sram] 0] == 0
            || [lindex [dict get $figures $corner $sram_clock registers] 0] == 0} {
        miss "$sram_clock $corner: no SRAM or register arrivals to place the SRAM clock window"
        continue
    }
    set early [expr {[lindex [dict get $figures $corner $sram_clock registers] 3] - [lindex [dict get $figures $corner $sram_clock sram] 3]}]
    set complete 1
    foreach bound {input_hold input_setup read_setup read_hold} {
        if {![dict exists $windows $corner $bound] || [lindex [dict get $windows $corner $bound] 0] == 0} {
            miss "$sram_clock $corner: no $bound slack at the SRAM pins"
            set complete 0
            continue
        }
        lassign [dict get $windows $corner $bound] count worst_slack($bound) worst_pin($bound)
    }
    if {!$complete} continue
    set low [expr {$early - min($worst_slack(input_hold), $worst_slack(read_setup))}]
    set high [expr {$early + min($worst_slack(input_setup), $worst_slack(read_hold))}]
    puts [format "%s %s: SRAM clock pins early by %.3f ns, window %.3f to %.3f ns" $sram_clock $corner $early $low $high]
    foreach bound {input_hold read_setup input_setup read_hold} {
        puts [format "    %-11s worst slack %7.3f ns at %s" $bound $worst_slack($bound) $worst_pin($bound)]
    }
    if {$early < $low || $early > $high} {
        miss [format "%s %s: SRAM clock pins early by %.3f ns, outside the window of %.3f to %.3f ns" \
            $sram_clock $corner $early $low $high]
    }
}

# LIMITS
puts ""
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $totals $clock $corner]} continue
        lassign [dict get $totals $clock $corner] low high
        if {$high - $low > $skew_limit($clock)} {
            miss [format "%s %s: skew %.3f ns over the limit of %.1f ns" $clock $corner [expr {$high - $low}] $skew_limit($clock)]
        }
        if {$high > $insertion_limit} {
            miss [format "%s %s: insertion delay %.3f ns over the limit of %.1f ns" $clock $corner $high $insertion_limit]
        }
    }
}
if {$misses > 0} {
    puts "CLOCK TREE FAIL: $misses misses"
    exit 1
}
puts "CLOCK TREE PASS: skew and insertion delay within the limits and the SRAM clock pins inside their window at every corner"
