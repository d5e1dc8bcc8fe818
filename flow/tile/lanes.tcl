# The timer takes the reference register's late arrival against the capture
# register's early one on a history input, and the reverse for hold, with no
# credit for the shared clock path, so a lane has only a few ps between its
# setup and hold limits. Each lane's port buffer is the one of history_buffers
# that leaves the larger of the two slacks' smaller, and the lane is then kept
# from repair, whose hold buffers would spend more than the setup limit leaves.
proc centre_history_lanes {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        if {![string match hist_in* [$port getName]]} continue
        set buffer ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} { error "[$port getName] has no port buffer" }
        set name [$buffer getName]
        set output [[$buffer findITerm Y] getNet]
        $buffer setDoNotTouch 0
        $output setDoNotTouch 0

        set pin [get_pins $name/A]
        set best ""
        foreach master $::history_buffers {
            replace_cell $name $master
            set score [expr {min([get_property $pin slack_max] - $::lane_setup_bias / 2.0, [get_property $pin slack_min] + $::lane_setup_bias / 2.0)}]
            if {$best eq "" || $score > $best_score} {
                set best $master
                set best_score $score
            }
        }
        replace_cell $name $best
        puts [format "lane %s: %s, setup %.1f ps, hold %.1f ps" [$port getName] $best \
            [get_property $pin slack_max] [get_property $pin slack_min]]

        $buffer setDoNotTouch 1
        $output setDoNotTouch 1
        [$port getNet] setDoNotTouch 1
    }
}
