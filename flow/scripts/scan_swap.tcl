set block [ord::get_db_block]

# EXCLUDED LIST
if {[info exists ::env(SCAN_EXCLUDED_FILE)]} {
    set excluded_file $::env(SCAN_EXCLUDED_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set excluded_file $::env(RESULTS_DIR)/scan_excluded.txt
} else {
    error "scan_swap: set SCAN_EXCLUDED_FILE or RESULTS_DIR"
}

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_swap: no scan_en port with a net"
}
set scan_en [$scan_en_port getNet]

# SCAN INPUT TIE
# SI stays on the ground net until the chains are stitched after placement. The placer and
# the repair commands leave the ground net alone, and the timer reads it as a constant 0.
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
    set ground [odb::dbNet_create $block VSS]
    $ground setSpecial
    $ground setSigType GROUND
}
if {[$ground getSigType] ne "GROUND"} {
    error "scan_swap: net VSS is not a ground net"
}

# FLOP SWAP
# DFFHQNx* gives QN = !D, and SDFHx* gives QN = !D while SE is 0 (QN = !SI while SE is 1),
# so D, CLK and QN keep their nets and no inversion is added.
set db [ord::get_db]
set swapped {}
set excluded {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDF)} $master_name] && \
        ![regexp {^(DFFHQNx[123]|SDFHx[1234])_ASAP7_75t_} $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan equivalent here"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }

    set scan_name SDFHx${drive}_ASAP7_75t_$flavour
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: $scan_name is not in the loaded libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    $inst rename ${name}.plain
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    [$scan_inst findITerm SI] connect $ground
    if {$placed} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst

    dict incr swapped $scan_name
    # Chains must not start or pass through a synchronizer's first stage
    if {[string match */first_stage* $name]} {
        odb::dbBoolProperty_create $scan_inst scan_excluded 1
        lappend excluded $name
    }
}

if {[dict size $swapped] == 0} {
    error "scan_swap: no DFFHQN flop found"
}
if {[llength $excluded] == 0} {
    error "scan_swap: no synchronizer first stage found"
}

# CLOCK GATES
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
        $enable connect $scan_en
        incr rewired
    }
}

# REPORT
file mkdir [file dirname $excluded_file]
set channel [open $excluded_file w]
puts $channel [join [lsort $excluded] \n]
close $channel

dict for {scan_name count} $swapped {
    puts "scan_swap: $count flops to $scan_name"
}
puts "scan_swap: $gates clock gates with SE on scan_en, $rewired of them rewired"
puts "scan_swap: [llength $excluded] synchronizer first stages listed in $excluded_file"
