# Options of laypnr's own that the layout scripts add to OpenROAD's commands. The values come
# from the design's settings in flow/, so only the option names live here.
proc tool_options {command} {
    switch -- $command {
        repair_design {
            # test pins held by case analysis still need their fanout buffered
            return {-case_ports}
        }
        clock_tree_synthesis {
            return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_target]
        }
        default {
            return {}
        }
    }
}
