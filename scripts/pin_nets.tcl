# ----------------------------------------------------------------------------
# pin_nets.tcl    The flow's pin_db_net procedure on a small netlist
# ----------------------------------------------------------------------------
# Times the netlist of tests/cases/pin_nets.v and asks pin_db_net for the
# net of every output pin on the worst path to each output port, as the
# closing passes do, and of one unconnected register output. PASS when each
# port's pin gives the net that its buffer drives, each cell pin the net
# that it connects to, and the unconnected pin NULL; FAIL otherwise.
source flow/settings.tcl
source flow/procedures.tcl

read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
read_verilog tests/cases/pin_nets.v
link_design pin_nets
create_clock -name core_clk -period 12.5 [get_ports clk]
set_input_delay 1 -clock core_clk [get_ports d]
set_output_delay 1 -clock core_clk [get_ports {q bus[*]}]

set failures {}
set checked 0
proc expect {pin expected} {
    global failures checked
    incr checked
    set net [pin_db_net $pin]
    set name [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
    if {$name ne $expected} {
        lappend failures "[get_full_name $pin] gave $name, not $expected"
    }
}

foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    set driven ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_property $pin is_port]} {
            expect $pin $driven
        } else {
            set driven [get_full_name [get_nets -of_objects $pin]]
            expect $pin $driven
        }
    }
}
expect [get_pins r2/Q] NULL

if {$checked != 10} {
    lappend failures "$checked pins checked, not 10 (three paths of two cell outputs and a port, and r2/Q)"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL pin-nets: $failure"
    }
    exit 1
}
puts "PASS pin-nets: $checked pins, ports and the unconnected pin included"
