# ----------------------------------------------------------------------------
# scan_swap.tcl  Flops to mux-D scan flops, clock gates to scan_en
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold. Both drive only QN, and
# QN follows SI in shift as it follows D in function, so the functional
# path keeps its polarity and each chain stage has that same polarity.
set swapped  0
set kept     0
set foreign  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set name  [$inst getName]
        set nets  {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable_net
        incr swapped
    } elseif {[is_plain_flop $inst]} {
        if {[regexp $reset_sync_regexp [$inst getName]]} {
            incr kept
        } else {
            lappend foreign "[$inst getName] ($master_name)"
        }
    }
}

if {[llength $foreign] > 0} {
    error "flops without a scan twin outside the reset synchronizers: [lrange $foreign 0 9]"
}
puts "figure scan_swap swapped $swapped"
puts "figure scan_swap reset_sync_flops $kept"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Inferred gates come with SE tied low. They must open in shift like the
# gates of the wrappers, whose SE is on scan_en already.
set moved 0
set ties  {}
foreach inst [insts_of_master ICG*] {
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_enable_net} {
        continue
    }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                dict set ties [[$iterm getInst] getName] [$iterm getInst]
            }
        }
        $se disconnect
    }
    $se connect $scan_enable_net
    incr moved
}
dict for {name tie} $ties {
    set output [lindex [$tie getITerms] 0]
    set unused 1
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            set unused 0
        }
    }
    if {$unused} {
        odb::dbInst_destroy $tie
    }
}
puts "figure scan_swap clock_gates_moved $moved"

save_stage scan_swap
