# USEFUL SKEW ON THE LAST SETUP MISSES (sourced by flow/eco.tcl between its setup and hold repair)
# Each clk_dsp endpoint that still misses ECO_SETUP_MARGIN at the slow corner, worst first, gets one
# of these moves, and the timer judges the design again after each:
#   - capture later: one ECO_SKEW_BUFFER between the register's clock pin and its net, at most
#     ECO_SKEW_STAGES on one register, if every path that the register launches keeps the margin;
#   - launch earlier: a register that launches a path under the margin into the endpoint moves to
#     the earliest clk_dsp tree net within ECO_SKEW_REACH um that has a free fanout and arrives at
#     least ECO_SKEW_GAIN ns before its own, if its own inputs keep the margin;
#   - with the spread binding, the earliest register sink gets a buffer, if its paths keep the margin.
# None of them touches a register on a port path.
# Every move must also keep the clk_dsp sinks' spread (latest less earliest clock pin arrival, the
# derates taken off as the project's clock tree check takes them) within ECO_SKEW_SPREAD, under the
# specification's skew limit, and must better the endpoint's slack; a move that doesn't is undone.
# The hold repair that follows sees the moved edges on the data and scan inputs. On the database of
# release 1.4 the misses were at the driver model's multiplier (sum_1 and carry_1, whose next stage
# had 1.1 to 1.8 ns to spare, launched by a_held and digits_1 with 0.3 to 0.9 ns to spare at their
# inputs) and at lane 1's accumulator rows (4.7 ns to spare).

# The constraints derate late delays by one factor, so the clock tree's derated arrivals are that
# factor times the underated ones (clk_dsp has no source latency).
proc eco_skew_derate {} {
    set file [open constraints/clocks.tcl]
    set text [read $file]
    close $file
    if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $text -> cell] ||
        ![regexp -line {^set_timing_derate -late ([0-9.]+) -net_delay$} $text -> net] || $cell != $net} {
        error "useful skew: constraints/clocks.tcl has no single late derate"
    }
    return $cell
}

proc eco_skew_sinks {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {$names ne "clk_dsp"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6} {
            error "useful skew: [get_full_name $pin] has no clock arrival ('$arrival')"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} { error "useful skew: no clk_dsp sink" }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc eco_skew_launch_slack {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc eco_skew_pin_slack {name} {
    set slack [get_property [get_pins $name] slack_max]
    if {![string is double -strict $slack]} { error "useful skew: no setup slack at $name ('$slack')" }
    return $slack
}

proc eco_skew_misses {margin} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq "" || [get_full_name $clock] ne "clk_dsp"} continue
        lappend names [get_full_name [get_property $path_end endpoint]]
    }
    return $names
}

proc eco_skew_inst_pin {inst mterm} {
    return [get_pins -quiet [string map {\\ ""} [$inst getName]]/$mterm]
}

# The worst setup slack at a register's data and scan inputs.
proc eco_skew_capture_slack {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "CLK"} continue
        set pin [eco_skew_inst_pin $inst $name]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The registers that launch the paths under the margin into an endpoint.
proc eco_skew_starts {name margin} {
    set starts {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $name] -group_path_count 50 \
                          -endpoint_path_count 50 -slack_max $margin] {
        set start [get_property $path_end startpoint]
        if {[get_property $start is_port]} continue
        set cell [get_full_name [get_cells -of_objects $start]]
        if {$cell ni $starts} { lappend starts $cell }
    }
    return $starts
}

# A clk_dsp tree net driven by a tree buffer within ECO_SKEW_REACH um of the register, with a free
# fanout and an arrival earlier than current but not before floor: the earliest of them. The leaf
# nets of the tree arrive within a few tens of ps of each other, so this is in practice a net of
# the level above the leaves.
proc eco_skew_earlier_net {inst current floor} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set reach [expr {$::env(ECO_SKEW_REACH) * [$block getDbUnitsPerMicron]}]
    set best ""
    set best_arrival $current
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq "" || $loads >= $::env(ECO_SKEW_FANOUT)} continue
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} continue
        set pin [eco_skew_inst_pin $driver X]
        if {$pin eq ""} continue
        set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {$names ne "clk_dsp"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        if {$arrival < $best_arrival && $arrival >= $floor} {
            set best $net
            set best_arrival $arrival
        }
    }
    return $best
}

# Sign-off holds the registers on port paths near the mean clock arrival, so useful skew leaves
# them alone.
proc eco_skew_port_register {inst} {
    set cell [get_cells -of_objects [eco_skew_inst_pin $inst CLK]]
    if {[llength [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $cell -group_path_count 1]]} { return 1 }
    if {[llength [find_timing_paths -path_delay max -from $cell -to [all_outputs] -group_path_count 1]]} { return 1 }
    return 0
}

proc eco_skew {report output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
    if {$master eq "NULL"} { error "useful skew: no master $::env(ECO_SKEW_BUFFER)" }
    set margin $::env(ECO_SETUP_MARGIN)
    set spread_limit [expr {$::env(ECO_SKEW_SPREAD) * [eco_skew_derate]}]
    set stages [dict create]
    set count 0
    set advanced 0
    set raised 0
    set refused [dict create]
    set no_launch [dict create]
    set ports [dict create]
    lassign [eco_skew_sinks] low high
    report_line $report [format "useful skew: clk_dsp sinks from %.3f to %.3f ns (derated), spread limit %.3f ns derated" \
                             $low $high $spread_limit]
    set ::eco_skew_rewired {}
    while 1 {
        set moved 0
        set spread_bound 0
        foreach name [eco_skew_misses $margin] {
            set pin [get_pins $name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set inst_name [$inst getName]
            set clock_iterm [$inst findITerm CLK]
            # CAPTURE LATER
            if {![dict exists $refused $name] && ![[$inst getMaster] isBlock] && $clock_iterm ne "NULL"
                    && [$clock_iterm getNet] ne "NULL"
                    && (![dict exists $stages $inst_name] || [dict get $stages $inst_name] < $::env(ECO_SKEW_STAGES))
                    && ![dict exists $ports $inst_name]} {
                if {![dict exists $stages $inst_name] && [eco_skew_port_register $inst]} {
                    dict set ports $inst_name 1
                    dict set refused $name "a register on a port path"
                    continue
                }
                set before [eco_skew_pin_slack $name]
                set net [$clock_iterm getNet]
                set buffer [odb::dbInst_create $block $master eco_skew_${output}_$count]
                set branch [odb::dbNet_create $block eco_skew_net_${output}_$count]
                $branch setSigType CLOCK
                $clock_iterm disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                $clock_iterm connect $branch
                $buffer setLocation {*}[$inst getLocation]
                $buffer setPlacementStatus PLACED
                lassign [eco_skew_sinks] new_low new_high
                set after [eco_skew_pin_slack $name]
                set launch [eco_skew_launch_slack $inst]
                set reason ""
                if {$new_high - $new_low > $spread_limit} {
                    set reason [format "spread %.3f ns" [expr {$new_high - $new_low}]]
                    set spread_bound 1
                } elseif {$launch < $margin} {
                    set reason [format "its launched paths to %.3f ns" $launch]
                } elseif {$after <= $before} {
                    set reason [format "slack %.3f to %.3f ns" $before $after]
                }
                if {$reason eq ""} {
                    report_line $report [format "useful skew: %s behind %s, slack %.3f to %.3f ns, its launched paths %.3f ns, spread %.3f ns" \
                                             $inst_name [$buffer getName] $before $after $launch [expr {$new_high - $new_low}]]
                    dict incr stages $inst_name
                    incr count
                    set moved 1
                    break
                }
                $clock_iterm disconnect
                $clock_iterm connect $net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $branch
                if {!$spread_bound} { dict set refused $name $reason }
            }
            # LAUNCH EARLIER
            # A register that launches a path under the margin into the endpoint moves to the
            # earliest tree net near it, if its own inputs keep the margin.
            foreach start [eco_skew_starts $name $margin] {
                if {[dict exists $no_launch $start]} continue
                set start_inst [sta::sta_to_db_inst [get_cells $start]]
                set start_clock [$start_inst findITerm CLK]
                if {[[$start_inst getMaster] isBlock] || $start_clock eq "NULL" || [$start_clock getNet] eq "NULL"} {
                    dict set no_launch $start "no register clock pin"
                    continue
                }
                if {[eco_skew_port_register $start_inst]} { dict set no_launch $start "a register on a port path"; continue }
                set old_net [$start_clock getNet]
                set current [get_property [eco_skew_inst_pin $start_inst CLK] arrival_max_rise]
                lassign [eco_skew_sinks] now_low now_high
                set new_net [eco_skew_earlier_net $start_inst [expr {$current - $::env(ECO_SKEW_GAIN)}] \
                                 [expr {$now_high - $spread_limit + 0.02}]]
                if {$new_net eq ""} { dict set no_launch $start "no earlier tree net within reach"; continue }
                set before [eco_skew_pin_slack $name]
                # A trunk net with a register on it is no longer trunk: it loses its wide rule, so
                # that the router reaches the register's clock pin with the plain rule.
                set rule [$new_net getNonDefaultRule]
                if {$rule ne "NULL"} { $new_net setNonDefaultRule NULL }
                $start_clock disconnect
                $start_clock connect $new_net
                lassign [eco_skew_sinks] new_low new_high
                set after [eco_skew_pin_slack $name]
                set inputs [eco_skew_capture_slack $start_inst]
                set arrival [get_property [eco_skew_inst_pin $start_inst CLK] arrival_max_rise]
                set reason ""
                if {$new_high - $new_low > $spread_limit} {
                    set reason [format "spread %.3f ns" [expr {$new_high - $new_low}]]
                } elseif {$inputs < $margin} {
                    set reason [format "its inputs to %.3f ns" $inputs]
                } elseif {$after <= $before} {
                    set reason [format "slack %.3f to %.3f ns" $before $after]
                }
                if {$reason ne ""} {
                    $start_clock disconnect
                    $start_clock connect $old_net
                    if {$rule ne "NULL"} { $new_net setNonDefaultRule $rule }
                    dict set no_launch $start $reason
                    continue
                }
                report_line $report [format "useful skew: %s from %s to %s%s, clock %.3f to %.3f ns, slack at %s %.3f to %.3f ns, its inputs %.3f ns, spread %.3f ns" \
                                         $start [$old_net getName] [$new_net getName] [expr {$rule ne "NULL" ? " (its wide rule off)" : ""}] \
                                         $current $arrival $name $before $after $inputs [expr {$new_high - $new_low}]]
                lappend ::eco_skew_rewired $old_net $new_net
                dict set no_launch $start "moved once"
                incr advanced
                set moved 1
                break
            }
            if {$moved} break
        }
        if {$moved} continue
        if {!$spread_bound} break
        # RAISE THE EARLIEST SINK
        # With the spread binding, the earliest register sink gets a buffer too, if the paths
        # that it launches keep the margin.
        set earliest ""
        set earliest_arrival 1e9
        foreach clock_pin [all_registers -clock_pins] {
            if {[lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] ne "clk_dsp"} continue
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival < $earliest_arrival} {
                set earliest_arrival $arrival
                set earliest $clock_pin
            }
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $earliest]]
        if {[[$inst getMaster] isBlock]} break
        if {[eco_skew_port_register $inst]} {
            report_line $report "useful skew: the earliest sink [get_full_name $earliest] stays (a register on a port path)"
            break
        }
        set clock_iterm [$inst findITerm CLK]
        set net [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $master eco_skew_${output}_$count]
        set branch [odb::dbNet_create $block eco_skew_net_${output}_$count]
        $branch setSigType CLOCK
        $clock_iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $clock_iterm connect $branch
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lassign [eco_skew_sinks] new_low new_high
        set launch [eco_skew_launch_slack $inst]
        if {$new_low <= $earliest_arrival || $launch < $margin} {
            $clock_iterm disconnect
            $clock_iterm connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch
            report_line $report [format "useful skew: the earliest sink %s stays (sinks from %.3f ns, its launched paths %.3f ns)" \
                                     [get_full_name $earliest] $new_low $launch]
            break
        }
        report_line $report [format "useful skew: earliest sink %s behind %s, clock %.3f ns, sinks now from %.3f ns, its launched paths %.3f ns" \
                                 [$inst getName] [$buffer getName] $earliest_arrival $new_low $launch]
        incr count
        incr raised
    }
    dict for {name reason} $refused { report_line $report "useful skew: $name not delayed ($reason)" }
    dict for {name reason} $no_launch { report_line $report "useful skew: $name not moved earlier ($reason)" }
    report_line $report "useful skew: $count buffers ($raised on the earliest sinks) on [expr {[dict size $stages] + $raised}] registers, $advanced registers moved to earlier tree nets"
    return [expr {$count + $advanced}]
}
