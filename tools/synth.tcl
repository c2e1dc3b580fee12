# ------------------------------------------------------------------
# synth.tcl  Synthesis of platte_agu with gatesyn
# ------------------------------------------------------------------

source flow/settings.tcl

set file_list [lindex $argv 0]

# With the word units, the top's units stay apart so that every cell
# name starts with its unit; that netlist is for counting only.
set units [expr {[lindex $argv 1] eq "units"}]

# File list
proc read_file_list {path} {
    set files {}
    set includes {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
                lappend includes {*}[split [string trimright $folder +] +]
            } elseif {[string index $word 0] ne "+" && [string index $word 0] ne "-"} {
                # Paths count from here, or else from the list's folder
                if {![file exists $word]} { set word [file join [file dirname $path] $word] }
                lappend files $word
            }
        }
    }
    close $handle
    return [list $files $includes]
}
lassign [read_file_list $file_list] sources includes

set_thread_count $thread_count

# Libraries
foreach lib $slow_libs { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set_dont_use $synth_dont_use

# Registers stay one for one with the RTL, in their own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high -per_port

# Design
set include_options {}
foreach folder $includes { lappend include_options -include $folder }
read_rtl -top $design {*}$include_options {*}$sources
if {$units} { set_keep_hierarchy -all }
link_design $design
read_sdc -read_dir /opt/signoff $func_sdc

if {$units} {
    synthesize
    write_netlist -flat -paths $result_dir/synth_units.v
} else {
    synthesize -stages $result_dir/synth_stages

    # Results
    write_netlist $result_dir/synth.v
    report_results                  > $result_dir/synth_results.rpt
    report_cell_usage               > $result_dir/synth_cells.rpt
    report_checks -path_count 20    > $result_dir/synth_timing.rpt
    report_checks -unconstrained -path_count 5 > $result_dir/synth_unconstrained.rpt
}
