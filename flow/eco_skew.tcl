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

# The earliest and latest clk_dsp clock pin arrivals (derated, slow corner) and the latest pin.
proc eco_skew_sinks {} {
    set arrivals {}
    set latest ""
    set latest_arrival -1e9
    foreach pin [all_registers -clock_pins] {
        set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {$names ne "clk_dsp"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6} {
            error "useful skew: [get_full_name $pin] has no clock arrival ('$arrival')"
        }
        lappend arrivals $arrival
        if {$arrival > $latest_arrival} {
            set latest_arrival $arrival
            set latest $pin
        }
    }
    if {![llength $arrivals]} { error "useful skew: no clk_dsp sink" }
    return [list [tcl::mathfunc::min {*}$arrivals] $latest_arrival $latest]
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

# LEGALIZATION AND WIRE OF A NEW BUFFER
# A buffer placed on its register is legalized at once, the cells that the ECO has not changed
# locked, since in the multiplier's compact block the nearest free site can lie 50 to 120 um away
# (ECO round 1 of the first trial, whose timer saw no wire on the new nets and read the spread at
# 0.56 ns where the extraction gave 0.70). The new net then gets a wire capacitance for its
# half-perimeter times ECO_SKEW_DETOUR, on the flow's clock wire at the slow corner's scale, since
# it has no extracted parasitics yet.
proc eco_skew_clock_wire_cap {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    if {![regexp -line {^set_wire_rc -clock -resistance \S+ -capacitance (\S+)$} $text -> cap]} {
        error "useful skew: the platform's setRC.tcl sets no clock wire"
    }
    return [expr {$cap * $::env(RC_SCALE_SLOW)}]
}

proc eco_skew_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc eco_skew_net_wire {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    set_load [expr {$length * $::env(ECO_SKEW_DETOUR) * [eco_skew_clock_wire_cap]}] [get_nets [$net getName]]
    lappend ::eco_skew_loaded [$net getName]
    return $length
}

# One buffer between a register's clock pin and its net; returns the buffer and its new net.
proc eco_skew_insert {inst name before} {
    set block [ord::get_db_block]
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $clock_iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $clock_iterm connect $branch
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    eco_skew_legalize $before
    set length [eco_skew_net_wire $branch]
    return [list $buffer $branch $net $length]
}

# The wire capacitances come off before the round's extraction, which times the routed nets.
proc eco_skew_clear_loads {} {
    foreach name [lsort -unique $::eco_skew_loaded] {
        set net [get_nets -quiet $name]
        if {$net ne ""} { set_load 0 $net }
    }
    set ::eco_skew_loaded {}
}

proc eco_skew_remove {inst buffer branch net} {
    set clock_iterm [$inst findITerm CLK]
    set_load 0 [get_nets [$branch getName]]
    $clock_iterm disconnect
    $clock_iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
}

proc eco_skew {report output before} {
    set block [ord::get_db_block]
    if {[[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)] eq "NULL"} { error "useful skew: no master $::env(ECO_SKEW_BUFFER)" }
    set margin $::env(ECO_SETUP_MARGIN)
    set spread_limit [expr {$::env(ECO_SKEW_SPREAD) * [eco_skew_derate]}]
    set stages [dict create]
    set count 0
    set advanced 0
    set raised 0
    set refused [dict create]
    set no_launch [dict create]
    set ports [dict create]
    set ::eco_skew_rewired {}
    set ::eco_skew_loaded {}
    lassign [eco_skew_sinks] low high latest
    report_line $report [format "useful skew: clk_dsp sinks from %.3f to %.3f ns (derated, %s), spread limit %.3f ns derated" \
                             $low $high [get_full_name $latest] $spread_limit]

    # SPREAD OVER THE LIMIT
    # Where an earlier round's buffers came out slower once routed, the latest sink loses the
    # buffer next to it while the spread is over the limit.
    while {$high - $low > $spread_limit} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $latest]]
        set clock_iterm [$inst findITerm CLK]
        set driver ""
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match eco_skew_* [$driver getName]]} {
            report_line $report "useful skew: spread over the limit at [get_full_name $latest], which has no ECO buffer"
            break
        }
        set upstream [[$driver findITerm A] getNet]
        set branch [$clock_iterm getNet]
        set loads [lmap iterm [$branch getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        foreach iterm $loads { $iterm disconnect; $iterm connect $upstream }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $branch
        lappend ::eco_skew_rewired $upstream
        lassign [eco_skew_sinks] low high new_latest
        report_line $report [format "useful skew: %s taken out before %s, spread now %.3f ns" \
                                 [$driver getName] [get_full_name $latest] [expr {$high - $low}]]
        set latest $new_latest
    }

    while 1 {
        set moved 0
        set spread_bound 0
        lassign [eco_skew_sinks] low high latest
        set spread [expr {$high - $low}]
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
                set before_slack [eco_skew_pin_slack $name]
                lassign [eco_skew_insert $inst eco_skew_${output}_$count $before] buffer branch net length
                lassign [eco_skew_sinks] new_low new_high
                set after [eco_skew_pin_slack $name]
                set launch [eco_skew_launch_slack $inst]
                set reason ""
                set new_spread [expr {$new_high - $new_low}]
                if {$new_spread > $spread_limit && $new_spread > $spread + 0.001} {
                    set reason [format "spread %.3f ns" $new_spread]
                    set spread_bound 1
                } elseif {$launch < $margin} {
                    set reason [format "its launched paths to %.3f ns" $launch]
                } elseif {$after <= $before_slack} {
                    set reason [format "slack %.3f to %.3f ns" $before_slack $after]
                }
                if {$reason eq ""} {
                    report_line $report [format "useful skew: %s behind %s (%.0f um of wire), slack %.3f to %.3f ns, its launched paths %.3f ns, spread %.3f ns" \
                                             $inst_name [$buffer getName] $length $before_slack $after $launch $new_spread]
                    dict incr stages $inst_name
                    incr count
                    set moved 1
                    break
                }
                eco_skew_remove $inst $buffer $branch $net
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
                set new_net [eco_skew_earlier_net $start_inst [expr {$current - $::env(ECO_SKEW_GAIN)}] \
                                 [expr {$high - $spread_limit + 0.02}]]
                if {$new_net eq ""} { dict set no_launch $start "no earlier tree net within reach"; continue }
                set before_slack [eco_skew_pin_slack $name]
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
                set new_spread [expr {$new_high - $new_low}]
                if {$new_spread > $spread_limit && $new_spread > $spread + 0.001} {
                    set reason [format "spread %.3f ns" $new_spread]
                } elseif {$inputs < $margin} {
                    set reason [format "its inputs to %.3f ns" $inputs]
                } elseif {$after <= $before_slack} {
                    set reason [format "slack %.3f to %.3f ns" $before_slack $after]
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
                                         $current $arrival $name $before_slack $after $inputs $new_spread]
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
        # that it launches keep the margin, at most ECO_SKEW_RAISES of them in a round.
        if {$raised >= $::env(ECO_SKEW_RAISES)} break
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
        lassign [eco_skew_insert $inst eco_skew_${output}_$count $before] buffer branch net length
        set arrival [get_property $earliest arrival_max_rise]
        set launch [eco_skew_launch_slack $inst]
        if {$arrival <= $earliest_arrival || $launch < $margin} {
            eco_skew_remove $inst $buffer $branch $net
            report_line $report [format "useful skew: the earliest sink %s stays (its clock %.3f ns, its launched paths %.3f ns)" \
                                     [get_full_name $earliest] $arrival $launch]
            break
        }
        report_line $report [format "useful skew: earliest sink %s behind %s (%.0f um of wire), clock %.3f to %.3f ns, its launched paths %.3f ns" \
                                 [$inst getName] [$buffer getName] $length $earliest_arrival $arrival $launch]
        incr count
        incr raised
    }
    dict for {name reason} $refused { report_line $report "useful skew: $name not delayed ($reason)" }
    dict for {name reason} $no_launch { report_line $report "useful skew: $name not moved earlier ($reason)" }
    lassign [eco_skew_sinks] low high latest
    report_line $report [format "useful skew: %d buffers (%d on the earliest sinks) on %d registers, %d registers moved to earlier tree nets; clk_dsp sinks from %.3f to %.3f ns" \
                             $count $raised [expr {[dict size $stages] + $raised}] $advanced $low $high]
    return [expr {$count + $advanced}]
}
