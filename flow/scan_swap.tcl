# ------------------------------------------------------------------
# scan_swap.tcl  Every DFFHQN flop to SDFHx1
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count $thread_count

read_libraries
read_db $result_dir/floorplan.odb
read_constraints $func_sdc
set_layers

set block [ord::get_db_block]
set db    [$block getDataBase]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# SDFHx1 has only QN, like DFFHQN, so D and QN keep their nets and the
# function holds while scan_en is 0. SI stays open until stitching.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master -> threshold]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$threshold]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped $threshold
}
dict for {threshold count} $swapped { puts [format "swapped %6d flops of %s" $count $threshold] }

# Nothing sequential may stay outside the scan
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { dict incr left $master }
}
if {[dict size $left]} { error "flops or latches without scan remain: $left" }

connect_supplies
stage_done scan_swap
