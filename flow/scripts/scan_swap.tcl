# Swap every plain flip-flop for its scan twin; the chains are stitched after placement.
#
# Synthesis maps registers only to DFFHQNx1 to x3, whose twins SDFHx1 to x3 have the same
# QN output. The scan input stays open until stitching, and the scan enable joins the
# scan_en port. Reset synchronizer stages (DFFASRHQNx1) have no twin and stay as they are.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# A scan twin has two more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"
