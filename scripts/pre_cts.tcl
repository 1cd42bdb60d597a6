# Clock tree preparation

# Estimate clock wires on M5, where the tree's trunks run, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off their nets, so that the tree builder does not give them a macro
# tree of its own. scripts/post_cts.tcl hangs each one on the nearest leaf of the register tree.
# A hardened partition keeps its clock pin, because the tree builder clocks it ahead of the
# registers by the insertion delay that its Liberty gives.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match fakeram* $master_name] && ![string match fakeregfile* $master_name]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::sram_clock_pins] macro clock pins taken off the clock nets"
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    puts "pre_cts:   $inst_name/$pin from $net_name"
}

# Take a hardened block's clock pin off too. With it on the net, the tree builder puts the block and
# every clock gate on one macro tree and delays the register tree behind it, which at the top left
# gated and free registers 70 ps apart and 424 ps of skew to the block's pin (run T1).
# scripts/post_cts.tcl hangs the pin where the block's registers meet the top's.
set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isBlock] || [string match fakeram* $master_name] || [string match fakeregfile* $master_name]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend ::block_clock_pins [list [$inst getName] clk [[$iterm getNet] getName]]
    $iterm disconnect
    puts "pre_cts: block clock pin [$inst getName]/clk taken off [lindex $::block_clock_pins end 2]"
}

# Split the clock gates by placement, before the tree is built
source $::env(PROJECT_ROOT)/scripts/split_clock_gates.tcl
