# Retired: the surplus-hold-buffer removal of the third ECO stage's passes.
#
# This block ran in flow/eco_fix.tcl up to commit adaedd1, after the setup repair and before
# the delay cells; check out that commit to run it. It was written for a path that only
# synthesis's merge of the broadcast's per-pair register copies made possible: with one flop
# driving every slice's bc_valid (and the result line), flat timing of top-route-7 read the
# path from u_result.line_kept[3] into u_slice7's bc_valid 45 ps worse at SS than the slice's
# timing view did, while ten hold buffers of the first repairs sat on it. Synthesis keeps the
# copies since commit 067a121, and in every pass of top-route-17 (eco_fix, eco_fix2, and
# eco_fix2 again after eco_trunk) and revb-route-9 (eco_fix, eco_fix2, eco_slew) it removed
# no buffer. With nothing to remove it only reads timing (find_timing_paths, get_property), so
# the stage's edits are the same without it. It is kept here, outside the build and CI, and
# no stage sources it.
#
# Paths into a slice's inputs with less than 50 ps of setup slack lose hold buffers that their
# hold slack no longer needs, one at a time, the one with the most hold slack first, while that
# slack stays at 30 ps or more. Flat timing of top-route-7 read the path from
# u_result.line_kept[3] into u_slice7's bc_valid 45 ps worse at SS than the slice's timing view
# did (-16.2 against +29.3 ps), while ten hold buffers of the first repairs sat on it with at
# least 93.8 ps of hold slack at FF.
set block_setup_margin 50.0
set surplus_hold 30.0
proc on_block {pin} {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
        return 0
    }
    return [[$inst getMaster] isBlock]
}
set removed {}
for {set round 0} {$repair_hold && $round < 200} {incr round} {
    set target ""
    foreach path [find_timing_paths -path_delay max -slack_max $block_setup_margin -group_path_count 500 -endpoint_path_count 1] {
        if {![on_block [get_property $path endpoint]]} continue
        set best_slack $surplus_hold
        foreach pin [[$path path] pins] {
            if {![$pin is_driver] || [catch {$pin instance} cell] || $cell eq "NULL"} continue
            set name [get_full_name $cell]
            if {![regexp {^(hold[0-9]+|hold_delay_[0-9]+|eco_delay_[0-9]+)$} $name]} continue
            set slack [get_property $pin slack_min]
            if {$slack >= $best_slack} {
                set best_slack $slack
                set target $cell
            }
        }
        if {$target ne ""} break
    }
    if {$target eq "" || [get_full_name $target] in $removed} break
    lappend removed [get_full_name $target]
    remove_buffers $target
}
puts "$stage: [llength $removed] surplus hold buffers removed: [lrange $removed 0 19]"
