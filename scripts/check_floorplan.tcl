set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}
proc pass {text} { puts "ok   $text" }

# SETTINGS
# The database is CHECK_DB, and the settings are the make files in CHECK_SETTINGS, later ones
# overriding earlier ones. Continued lines are joined, and a line of any other form stops the check.
set settings [dict create]
foreach path $::env(CHECK_SETTINGS) {
    set file [open $path]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^\s*([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
            error "$path: cannot read the line '$line'"
        }
        dict set settings $key $value
    }
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} { error "setting $name is missing" }
    return [dict get $settings $name]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(CHECK_DB)" }
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc plain {name} { string map {\\ ""} $name }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - [setting OUTLINE_ASPECT]) > 0.01} {
    miss [format "outline %.1f x %.1f um has aspect %.3f, not %s" $die_width $die_height $aspect [setting OUTLINE_ASPECT]]
} else {
    pass [format "outline %.1f x %.1f um, long edges north and south" $die_width $die_height]
}

foreach property {synth_cell_area_um2 macro_area_um2} {
    set value [odb::dbDoubleProperty_find $block $property]
    if {$value eq "NULL"} { error "the database has no $property" }
    set property_value($property) [$value getValue]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($property_value(synth_cell_area_um2) + $property_value(macro_area_um2)) / $core_area}]
set tolerance [setting UTILIZATION_TOLERANCE]
if {abs($utilization - [setting CORE_UTILIZATION]) > $tolerance} {
    miss [format "starting utilization %.3f, not %s within %s" $utilization [setting CORE_UTILIZATION] $tolerance]
} else {
    pass [format "starting utilization %.3f (synthesized cells and macros over the core)" $utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { miss "no macros in the database" }

# The pin edge is the macro edge that all its signal pins lie on.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            set distances [dict create west [expr {[$rect xMin] - [$box xMin]}] east [expr {[$box xMax] - [$rect xMax]}] \
                south [expr {[$rect yMin] - [$box yMin]}] north [expr {[$box yMax] - [$rect yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            dict incr edges $edge
        }
    }
    return $edges
}

# The logic band of a macro holds the cells of the unit that owns the SRAM wrapper.
proc unit_prefix {name} {
    regsub {\.u_(coef|hist|basis)_ram\.u_sram$} $name . prefix
    return $prefix
}

set cell_x [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set name [plain [$inst getName]]
    if {[regexp {^(u_dsp\.g_lane\[\d+\]\.u_lane\.|u_dsp\.u_driver\.)} $name -> prefix]} {
        lassign [$inst getLocation] x y
        dict lappend cell_x $prefix $x
    }
}

set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set blockages [$block getBlockages]
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set edges [pin_edge $inst]
    if {[dict size $edges] != 1} {
        miss "$name: signal pins on edges [dict keys $edges]"
        continue
    }
    set edge [lindex [dict keys $edges] 0]
    set prefix [unit_prefix $name]
    if {![dict exists $cell_x $prefix]} {
        miss "$name: no placed cells of its unit $prefix"
        continue
    }
    set xs [lsort -integer [dict get $cell_x $prefix]]
    set median [lindex $xs [expr {[llength $xs] / 2}]]

    # The logic must lie in the band that the pin edge faces, before the next macro on that side.
    set next_x [expr {$edge eq "east" ? [$core xMax] : [$core xMin]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$edge eq "east" && [$other_box xMin] >= [$box xMax]} { set next_x [expr {min($next_x, [$other_box xMin])}] }
        if {$edge eq "west" && [$other_box xMax] <= [$box xMin]} { set next_x [expr {max($next_x, [$other_box xMax])}] }
    }
    set facing [expr {($edge eq "east" && $median > [$box xMax] && $median < $next_x) ||
                      ($edge eq "west" && $median < [$box xMin] && $median > $next_x)}]
    if {!$facing} {
        miss [format "%s: pin edge %s, but its logic lies at x %.0f um, outside the band from %.0f to %.0f um" \
            $name $edge [um $median] [um [expr {$edge eq "east" ? [$box xMax] : $next_x}]] [um [expr {$edge eq "east" ? $next_x : [$box xMin]}]]]
    } else {
        pass [format "%s: %s, pin edge %s faces its logic at x %.0f um" $name [$inst getOrient] $edge [um $median]]
    }

    set hard 0
    set soft 0
    foreach blockage $blockages {
        set region [$blockage getBBox]
        if {[$blockage isSoft]} {
            set touches [expr {$edge eq "east" ? abs([$region xMin] - [$box xMax] - $halo) <= 1 : abs([$region xMax] - [$box xMin] + $halo) <= 1}]
            if {$touches && [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} { set soft 1 }
        } elseif {[$region xMin] <= [$box xMin] - $halo && [$region yMin] <= [$box yMin] - $halo &&
                  [$region xMax] >= [$box xMax] + $halo && [$region yMax] >= [$box yMax] + $halo} {
            set hard 1
        }
    }
    if {!$hard} { miss "$name: no halo of [setting MACRO_HALO] um" }
    if {!$soft} { miss "$name: no soft blockage in front of its pin edge" }
    if {$hard && $soft} { pass "$name: halo and pin-edge channel present" }
}

# PINS
set sides [dict create]
foreach side {WEST EAST NORTH SOUTH} {
    if {[dict exists $settings PINS_$side]} {
        foreach pattern [setting PINS_$side] { dict set sides $pattern [string tolower $side] }
    }
}
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side }
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $box eq "NULL"} {
        miss "pin $name is not placed"
        incr pin_misses
        continue
    }
    if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } \
    elseif {[$box yMax] >= [$die yMax]} { set side north } elseif {[$box yMin] <= [$die yMin]} { set side south } \
    else { set side inside }
    if {$expected eq ""} {
        miss "pin $name belongs to no interface"
        incr pin_misses
    } elseif {$side ne $expected} {
        miss "pin $name is on the $side edge, not $expected"
        incr pin_misses
    }
}
set clock_pin [setting CLOCK_PIN]
set clock_bterm [$block findBTerm $clock_pin]
if {$clock_bterm eq "NULL"} {
    miss "no pin $clock_pin"
} else {
    set box [$clock_bterm getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    if {[$box yMax] < [$die yMax] || $offset > [setting CLOCK_PIN_TOLERANCE]} {
        miss [format "%s is not at the north middle (%.1f um off)" $clock_pin $offset]
    } else {
        pass [format "%s at the north middle (%.1f um off)" $clock_pin $offset]
    }
}
if {!$pin_misses} { pass "[llength [$block getBTerms]] pins on their interfaces' edges" }

# SCAN
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} { lappend scan_flops $inst } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} { lappend plain_flops $inst }
}
if {[llength $plain_flops]} {
    miss "[llength $plain_flops] flops are not scan flops, for example [plain [[lindex $plain_flops 0] getName]]"
} else {
    pass "[llength $scan_flops] flops, all scan flops"
}

# Until the chains are stitched, every scan input holds its own flop's output, directly or
# through a buffer that repair put on that output.
proc scan_driver {inst} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            if {$input eq "NULL"} { return "" }
            set driver ""
            foreach source [$input getITerms] {
                if {[$source isOutputSignal]} { set driver [$source getInst] }
            }
            if {$driver eq ""} { return "" }
        }
        return $driver
    }
    return ""
}

# What a scan path net reaches: the scan flops whose scan input it drives and the scan outputs,
# through buffers and delay cells, which hold repair puts on these paths.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [plain [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# A clock net is followed back through buffers and the root clock gate to its port.
proc clock_source {net} {
    set tree free
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "[$bterm getName] $tree" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] && [plain [$driver getName]] eq "u_clock.u_root_gate.u_cell" && $tree eq "free"} {
            set tree gated
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

if {![setting SCAN_CHAINS_STITCHED]} {
    set chained 0
    foreach inst $scan_flops {
        set driver [scan_driver $inst]
        if {$driver ne "" && $driver ne $inst} { incr chained }
    }
    if {$chained} {
        miss "$chained scan flops are chained, but the settings say the chains are not stitched"
    } else {
        puts "note chains are not stitched yet (SCAN_CHAINS_STITCHED = 0), so chain order and length are not checked"
    }
} else {
    # Each chain runs from scan_in[k] to scan_out[k], one clock and one tree along its length:
    # chains 0 to 3 on the gated clk_dsp, 4 on the free-running clk_dsp, then clk_conv, clk_sys
    # and clk_ring.
    set expected {{clk_dsp gated} {clk_dsp gated} {clk_dsp gated} {clk_dsp gated} {clk_dsp free} {clk_conv free} {clk_sys free} {clk_ring free}}
    set on_chain [dict create]
    set gated_lengths {}
    set chain_misses 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            miss "chain $chain: no scan_in\[$chain\] net"
            incr chain_misses
            continue
        }
        set flops {}
        set next [scan_successors [$input getNet]]
        set ending ""
        while {1} {
            if {[llength $next] != 1} {
                set ending "scan path after [expr {[llength $flops] ? [plain [[lindex $flops end] getName]] : "scan_in\[$chain\]"}] reaches [llength $next] scan inputs or ports"
                break
            }
            set next [lindex $next 0]
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$chain\]"} { set ending "chain ends at $next" }
                break
            }
            if {[dict exists $on_chain $next]} {
                set ending "[plain [$next getName]] is reached twice"
                break
            }
            dict set on_chain $next $chain
            lappend flops $next
            set next [scan_successors [[$next findITerm Q] getNet]]
        }
        if {$ending eq "" && ![llength $flops]} { set ending "no flops" }
        if {$ending ne ""} {
            miss "chain $chain: $ending"
            incr chain_misses
            continue
        }

        set clocks [dict create]
        foreach inst $flops {
            set net [[$inst findITerm CLK] getNet]
            if {![info exists source($net)]} { set source($net) [clock_source $net] }
            dict incr clocks $source($net)
        }
        set last [plain [[lindex $flops end] getName]]
        if {[dict keys $clocks] ne [list [lindex $expected $chain]]} {
            miss "chain $chain: clocks and trees [dict keys $clocks], not [lindex $expected $chain] alone"
            incr chain_misses
        } elseif {[string match {*stages\[*\]*} $last]} {
            miss "chain $chain ends on the synchronizer stage $last, which must feed its next stage alone"
            incr chain_misses
        } else {
            pass "chain $chain: [llength $flops] flops on [lindex $expected $chain], ends on $last"
        }
        if {$chain < 4} { lappend gated_lengths [llength $flops] }
    }
    set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$unchained} {
        miss "$unchained of [llength $scan_flops] scan flops are on no chain"
    } elseif {!$chain_misses} {
        pass "every scan flop is on exactly one of the 8 chains"
    }
    if {[llength $gated_lengths] == 4} {
        set gated_lengths [lsort -integer $gated_lengths]
        if {[lindex $gated_lengths end] - [lindex $gated_lengths 0] > 1} {
            miss "gated clk_dsp chains hold $gated_lengths flops, more than one apart"
        } else {
            pass "gated clk_dsp chains hold $gated_lengths flops"
        }
    }
}

# LAYERS
set top_signal [setting MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
        }
    }
}
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
if {$top_signal ne "Metal5"} { miss "signals may reach $top_signal, above Metal5" }
if {$high} { miss "$high signal pin shapes above $top_signal" }
if {$top_metal2} { miss "$top_metal2 grid shapes on TopMetal2" }
if {$top_signal eq "Metal5" && !$high && !$top_metal2} {
    pass "signal layers up to Metal5 and pins below it, nothing on TopMetal2"
}
# On a routed database every signal wire is read back: each path, junction and via end names the
# layer that it lies on.
set routed 0
set high_wires 0
set decoder [odb::dbWireDecoder]
set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $layer_ops && [[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
}
if {!$routed} {
    puts "note signal wires are judged by the router's layer setting only, since the database is not routed"
} elseif {$high_wires} {
    miss "$high_wires signal wire shapes or vias above $top_signal"
} else {
    pass "signal wires of $routed routed nets on $top_signal and below"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all passed"
