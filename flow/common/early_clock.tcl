# INPUT REGISTERS
# The registers that an input reaches through buffers alone, and the registers that copy them
# through buffers alone.
proc feeds_register_d {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[feeds_register_d [$output getNet]]
            }
        }
    }
    return $found
}

proc input_registers {skipped} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped} continue
        lappend names {*}[feeds_register_d $net]
    }
    return [lsort -unique $names]
}

proc register_copies {names rounds} {
    set block [ord::get_db_block]
    set all $names
    set frontier $names
    for {set round 0} {$round < $rounds && [llength $frontier]} {incr round} {
        set next {}
        foreach name $frontier {
            set net [[[$block findInst $name] findITerm QN] getNet]
            if {$net eq "NULL"} continue
            foreach copy [feeds_register_d $net] {
                if {$copy ni $all} {
                    lappend all $copy
                    lappend next $copy
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $all]
}

# CLOCK GATE IN FRONT OF A REGISTER
proc register_gate {register} {
    set net [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# INPUT GATES AHEAD
# Where the input registers are behind clock gates, the builder reaches the gates as it reaches
# any register, so the gated clock comes a gate's delay after the mean. Each such gate takes its
# clock from the net one level above its own instead.
proc clock_gates_ahead {registers stage} {
    set gates {}
    foreach register $registers {
        set gate [register_gate $register]
        if {$gate ne "NULL" && $gate ni $gates} {
            lappend gates $gate
        }
    }
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set leaf [$clock_pin getNet]
        set driver NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "$stage: the clock of [$gate getName] has no driver"
        }
        set parent [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        puts "$stage: [$gate getName] clocked from [$parent getName] instead of [$leaf getName]"
    }
    return [llength $gates]
}
