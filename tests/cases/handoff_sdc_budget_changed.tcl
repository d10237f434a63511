# Bad input for the restatement check: a copy of the handed-off functional SDC in which the framer
# bus input budget is 5.5 ns for 5.0, so the worst clk_sys setup slack must move by up to 0.5 ns.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file

set pattern {(set_input_delay -clock clk_sys .* -max )5\.0( \[get_ports \{bus_in_\*\}\])}
if {[regsub -all -line $pattern $text {\15.5\2} text] != 1} {
    error "expected one bus input budget of 5.0 ns in $::env(HANDOFF_SDC)"
}

set file [open $::env(HANDOFF_BAD_SDC) w]
puts -nonewline $file $text
close $file
puts "bus_in_*: input budget 5.5 ns in $::env(HANDOFF_BAD_SDC)"
