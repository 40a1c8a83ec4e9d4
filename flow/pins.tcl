# ============================================================================
# pins.tcl  Port placement on the south and west edges
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Ports in edge order, each bus from bit 0
set south_ports {
    rx_valid rx_chip_phase rx_sample0_i rx_sample0_q rx_sample1_i rx_sample1_q
    sym_valid sym_ready sym_channel sym_data
}
set test_ports  {test_mode scan_en scan_in scan_out}
set write_ports {
    s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
}
set clock_ports {core_clk axi_clk core_rst_n axi_rst_n}
set read_ports  {
    s_axi_araddr s_axi_arprot s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}

# Every bit of the named ports, bit 0 first
proc port_bits {block names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [$block getBTerms] {
            set term [$bterm getName]
            if {[regexp {^(\w+)(?:\\?\[(\d+)\\?\])?$} $term -> base index] && $base eq $name} {
                lappend found [list [expr {$index eq "" ? 0 : $index}] $term]
            }
        }
        if {![llength $found]} { error "port $name not found" }
        foreach entry [lsort -integer -index 0 $found] { lappend bits [lindex $entry 1] }
    }
    return $bits
}

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# ----------------------------------------------------------------------------
# South edge: samples then symbols, centred between the lower SRAMs
# ----------------------------------------------------------------------------

set south [port_bits $block $south_ports]
set x [snap [expr {$die_width / 2 - ([llength $south] - 1) * $pin_pitch_south / 2}] $track_x_pitch]
foreach pin $south {
    place_pin -pin_name $pin -layer $pin_layer_south -location [list $x 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pin_pitch_south}]
}

# ----------------------------------------------------------------------------
# West edge: test, AXI write, clocks and resets at mid-height, AXI read
# ----------------------------------------------------------------------------

set test   [port_bits $block $test_ports]
set write  [port_bits $block $write_ports]
set clocks [port_bits $block $clock_ports]
set read   [port_bits $block $read_ports]

set clock_start [snap [expr {$die_height / 2 - ([llength $clocks] - 1) * $pin_pitch_west / 2}] $track_y_pitch]
set write_start [expr {$clock_start - $pin_group_gap - [llength $write] * $pin_pitch_west}]
set test_start  [expr {$write_start - $pin_group_gap - [llength $test] * $pin_pitch_west}]
set read_start  [expr {$clock_start + [llength $clocks] * $pin_pitch_west + $pin_group_gap}]

foreach {start pins} [list $test_start $test $write_start $write $clock_start $clocks $read_start $read] {
    set y $start
    foreach pin $pins {
        place_pin -pin_name $pin -layer $pin_layer_west -location [list 0.4 $y] -pin_size {0.8 0.2} -force_to_die_boundary
        set y [expr {$y + $pin_pitch_west}]
    }
}

# Every port must have found its place above
set placed [concat $south $test $write $clocks $read]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place in the pin plan" }
}
