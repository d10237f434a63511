set limit_edges 4
set max_support 12

# Two flop stages are the fewest that let a metastable release settle before it fans out.
set min_stages 2
set distribution_pattern {^u_reset_([a-z0-9]+)\.copies}
set flop_kinds {sdfrbpq sdfrbp dfrbpq dfrbp}
set clock_gate_kinds {slgcp lgcp}

# Synthesis names each flop after its register type, which tells an asynchronous reset apart.
set async_name_pattern {\$_(DFFE?_[NP][NP][01]|DFFSRE?_)}

# FUNCTIONAL MODE
# The functional constraints hold both pins low, so they enter every cone as constants.
array set mode_constant {scan_en 0 test_mode 0}

# CELL FUNCTIONS
# A cell on a walk that is not listed here is a miss, never a pass-through.
array set function {
    buf         {<A>}
    dlygate4sd1 {<A>}
    dlygate4sd2 {<A>}
    dlygate4sd3 {<A>}
    inv         {!<A>}
    and2        {<A> && <B>}
    and3        {<A> && <B> && <C>}
    and4        {<A> && <B> && <C> && <D>}
    or2         {<A> || <B>}
    or3         {<A> || <B> || <C>}
    or4         {<A> || <B> || <C> || <D>}
    nand2       {!(<A> && <B>)}
    nand3       {!(<A> && <B> && <C>)}
    nand4       {!(<A> && <B> && <C> && <D>)}
    nand2b      {!(!<A_N> && <B>)}
    nand3b      {!(!<A_N> && <B> && <C>)}
    nor2        {!(<A> || <B>)}
    nor3        {!(<A> || <B> || <C>)}
    nor4        {!(<A> || <B> || <C> || <D>)}
    nor2b       {!(<A> || !<B_N>)}
    xor2        {<A> != <B>}
    xnor2       {<A> == <B>}
    a21o        {(<A1> && <A2>) || <B1>}
    a21oi       {!((<A1> && <A2>) || <B1>)}
    a22oi       {!((<A1> && <A2>) || (<B1> && <B2>))}
    a221oi      {!((<A1> && <A2>) || (<B1> && <B2>) || <C1>)}
    o21ai       {!((<A1> || <A2>) && <B1>)}
    mux2        {<S> ? <A1> : <A0>}
}

proc cell_kind {master} {
    set name [$master getName]
    if {[regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} $name -> kind]} { return $kind }
    if {[regexp {^sg13g2_([a-z0-9]+)$} $name -> kind]} { return $kind }
    return $name
}

proc leaf {key} {
    global leaf_index leaf_key
    if {![info exists leaf_index($key)]} {
        set index [array size leaf_index]
        set leaf_index($key) $index
        set leaf_key($index) $key
    }
    return "\$v($leaf_index($key))"
}

# CONE OF A NET
# Builds the net's function in functional mode as an expression over ports and flop outputs.
# On a clock walk a clock gate passes its clock through, so that a gated flop keeps its root.
proc net_expr {net walk} {
    global memo
    set key "$walk [$net getId]"
    if {[info exists memo($key)]} {
        lassign $memo($key) status value
        if {$status eq "busy"} { error "combinational loop through net [$net getName]" }
        if {$status eq "error"} { error $value }
        return $value
    }
    set memo($key) {busy {}}
    if {[catch {net_expr_build $net $walk} result]} {
        set memo($key) [list error $result]
        error $result
    }
    if {[string length $result] > 20000} {
        set memo($key) [list error "cone of net [$net getName] is too large"]
        error "cone of net [$net getName] is too large"
    }
    set memo($key) [list ok $result]
    return $result
}

proc net_expr_build {net walk} {
    global function mode_constant flop_kinds clock_gate_kinds
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
    }
    if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] drivers" }
    lassign [lindex $drivers 0] type driver

    if {$type eq "port"} {
        if {[info exists mode_constant($driver)]} { return $mode_constant($driver) }
        return [leaf [list port $driver]]
    }

    set inst [$driver getInst]
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "tiehi"} { return 1 }
    if {$kind eq "tielo"} { return 0 }
    if {$kind in $flop_kinds} { return [leaf [list flop [$inst getName] [[$driver getMTerm] getName]]] }
    if {$walk eq "clock" && $kind in $clock_gate_kinds} {
        set template {<CLK>}
    } elseif {[info exists function($kind)]} {
        set template $function($kind)
    } else {
        error "net [$net getName] is driven by [$inst getName], of unknown cell kind [$master getName]"
    }

    set map {}
    foreach pin [regexp -all -inline {<[A-Z0-9_]+>} $template] {
        set iterm [$inst findITerm [string range $pin 1 end-1]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pin [string range $pin 1 end-1] of [$inst getName] is unconnected"
        }
        lappend map $pin "([net_expr [$iterm getNet] $walk])"
    }
    return [string map $map $template]
}

# FUNCTION OF A PIN
# Returns {const 0|1}, {leaf KEY} when the pin follows one port or flop output, or {logic KEYS}.
proc resolve {inst pin walk} {
    global leaf_key max_support
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pin $pin is unconnected" }
    set expression [net_expr [$iterm getNet] $walk]
    set support [lsort -unique -integer [regexp -all -inline {\d+} [join [regexp -all -inline {\$v\(\d+\)} $expression]]]]
    set count [llength $support]
    if {$count > $max_support} { error "pin $pin depends on $count signals" }

    set table {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set i 0} {$i < $count} {incr i} {
            set v([lindex $support $i]) [expr {($row >> $i) & 1}]
        }
        lappend table [expr "($expression) ? 1 : 0"]
    }

    set depends {}
    for {set i 0} {$i < $count} {incr i} {
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {[lindex $table $row] != [lindex $table [expr {$row ^ (1 << $i)}]]} {
                lappend depends $i
                break
            }
        }
    }
    if {[llength $depends] == 0} { return [list const [lindex $table 0]] }
    if {[llength $depends] == 1} {
        set i [lindex $depends 0]
        set follows 1
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {[lindex $table $row] != (($row >> $i) & 1)} { set follows 0 }
        }
        if {$follows} { return [list leaf $leaf_key([lindex $support $i])] }
    }
    set keys {}
    foreach i $depends { lappend keys $leaf_key([lindex $support $i]) }
    return [list logic $keys]
}

proc clock_root {inst} {
    set clock [resolve $inst CLK clock]
    lassign $clock type key
    if {$type ne "leaf" || [lindex $key 0] ne "port"} { error "clock does not follow one clock pin ($clock)" }
    return [lindex $key 1]
}

proc describe {result} {
    lassign $result type value
    switch $type {
        const { return "constant $value" }
        leaf { return [join $value " "] }
        logic { return "a function of [join [lmap key $value {join $key " "}] ", "]" }
        default { return "unparsed result $result" }
    }
}

set misses {}
proc miss {text} {
    global misses
    lappend misses $text
}

# DATABASE
if {![info exists ::env(RESET_DB)] || ![file exists $::env(RESET_DB)]} {
    puts "RESET RELEASE FAIL: no database (RESET_DB)"
    exit 1
}
if {[catch {read_db $::env(RESET_DB)} message]} {
    puts "RESET RELEASE FAIL: database not read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "RESET RELEASE FAIL: no block in $::env(RESET_DB)"
    exit 1
}

# FLOPS AND UNKNOWN SEQUENTIAL CELLS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind in $flop_kinds} {
        lappend flops $inst
        continue
    }
    if {[$master getType] eq "BLOCK" || $kind in $clock_gate_kinds} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {RESET_B SET_B GATE GATE_N}} {
            miss "[$inst getName]: unknown sequential cell kind [$master getName]"
            break
        }
    }
}
if {[llength $flops] == 0} { miss "no flop found" }

# SYNCHRONIZER CHAINS
# From each distribution flop the data input is walked back through the synchronizer stages to
# the constant that they shift in. Every flop on the way counts one clock edge of the release.
array set distribution {}
array set unsynchronized {}
array set stage {}
foreach inst $flops {
    set name [$inst getName]
    if {![regexp $distribution_pattern $name -> domain]} continue
    set pin "rst_${domain}_n"
    if {[catch {
        set reset [resolve $inst RESET_B reset]
        if {$reset ne [list leaf [list port $pin]]} { error "reset is [describe $reset], not pin $pin" }
        set clock [clock_root $inst]
        set edges 1
        set current $inst
        set chain [list $name]
        while 1 {
            if {[$current findITerm SCE] ne "NULL"} {
                set enable [resolve $current SCE data]
                if {$enable ne {const 0}} { error "scan enable of [$current getName] is [describe $enable] in functional mode" }
            }
            set data [resolve $current D data]
            lassign $data type key
            if {$data eq {const 1}} break
            if {$type ne "leaf" || [lindex $key 0] ne "flop" || [lindex $key 2] ne "Q"} {
                error "data input of [$current getName] is [describe $data]"
            }
            set previous [lindex $key 1]
            if {$previous in $chain} { error "synchronizer loops at $previous" }
            set current [$block findInst $previous]
            set reset [resolve $current RESET_B reset]
            if {$reset ne [list leaf [list port $pin]]} { error "stage $previous is reset by [describe $reset], not pin $pin" }
            if {[clock_root $current] ne $clock} { error "stage $previous runs on [clock_root $current], not $clock" }
            lappend chain $previous
            incr edges
            if {$edges > 16} { error "synchronizer longer than 16 stages" }
        }
        if {$edges - 1 < $min_stages} { error "only [expr {$edges - 1}] synchronizer stages" }
    } message]} {
        miss "$name: distribution flop not synchronized: $message"
        set unsynchronized($name) 1
        continue
    }
    set distribution($name) [list $domain $clock $edges 0]
    foreach member [lrange $chain 1 end] { set stage($member) $domain }
}
if {[array size distribution] == 0} { miss "no distribution flop found" }

# RESET OF EVERY FLOP
set tied 0
set synchronizer 0
set through 0
set largest 0
set largest_at ""
foreach inst $flops {
    set name [$inst getName]
    if {[info exists distribution($name)] || [info exists stage($name)]} {
        incr synchronizer
        continue
    }
    if {[info exists unsynchronized($name)]} continue
    if {[catch {resolve $inst RESET_B reset} reset]} {
        miss "$name: $reset"
        continue
    }
    lassign $reset type key
    if {$reset eq {const 1}} {
        if {[regexp $async_name_pattern $name]} {
            miss "$name: reset tied off, but the register has an asynchronous reset"
            continue
        }
        incr tied
        continue
    }
    if {$type ne "leaf"} {
        miss "$name: reset is [describe $reset] in functional mode"
        continue
    }
    lassign $key source source_name source_pin
    if {$source eq "port"} {
        miss "$name: reset straight from pin $source_name, released without synchronization"
        continue
    }
    if {[info exists unsynchronized($source_name)]} {
        miss "$name: reset from $source_name, whose synchronizer failed"
        continue
    }
    if {$source ne "flop" || $source_pin ne "Q" || ![info exists distribution($source_name)]} {
        miss "$name: reset from [describe $reset], which is not a distribution stage"
        continue
    }
    lassign $distribution($source_name) domain clock edges count
    if {[catch {clock_root $inst} root]} {
        miss "$name: $root"
        continue
    }
    if {$root ne $clock} {
        miss "$name: runs on $root but is reset from $source_name on $clock"
        continue
    }
    lset distribution($source_name) 3 [expr {$count + 1}]
    incr through
    if {$edges > $largest} {
        set largest $edges
        set largest_at $name
    }
    if {$edges > $limit_edges} { miss "$name: release takes $edges edges, limit $limit_edges" }
}
if {$through == 0} { miss "no flop takes its reset through a distribution flop" }

# REPORT
foreach domain [lsort -unique [lmap name [array names distribution] {lindex $distribution($name) 0}]] {
    set copies 0
    set reached 0
    set depths {}
    foreach name [array names distribution] {
        lassign $distribution($name) copy_domain copy_clock edges count
        if {$copy_domain ne $domain} continue
        set clock $copy_clock
        incr copies
        incr reached $count
        lappend depths $edges
    }
    set depths [lsort -unique -integer $depths]
    puts "u_reset_$domain: clock $clock, distribution flops $copies, release [join $depths /] edges, flops reset $reached"
}
puts "flops checked [llength $flops], tied off $tied, synchronizer and distribution flops $synchronizer, reset through a distribution flop $through, distribution flops [array size distribution]"
puts "release edges largest $largest ($largest_at), limit $limit_edges"
foreach text [lrange $misses 0 49] { puts "MISS $text" }
if {[llength $misses] > 50} { puts "MISS ... [expr {[llength $misses] - 50}] more" }
if {[llength $misses] > 0} {
    puts "RESET RELEASE FAIL: [llength $misses] misses"
    exit 1
}
puts "RESET RELEASE PASS"
