# The router's tree builder trades skew for slack unless -max_skew bounds it,
# and aims its leaves at -max_slew; both come from the stage's settings.
clock_tree_synthesis -buf_list $::clock_buffers -max_skew $::clock_max_skew -max_slew $::clock_max_slew
