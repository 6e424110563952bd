set block [ord::get_db_block]
set db [ord::get_db]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]

proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macros_by_pair {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $::pair_pattern [$inst getName] -> pair]} {
            lappend found [list $pair $inst]
        }
    }
    if {[llength $found] != 4} {
        error "expected 4 instances of $master by pair, found [llength $found]"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# signal pins must face the pair band in the planned orientation
proc pin_side {master orient} {
    set master [[ord::get_db] findMaster $master]
    set bottom 0
    set top 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            incr bottom
        } elseif {[$box yMax] == [$master getHeight]} {
            incr top
        }
    }
    set side [expr {$bottom > $top ? "south" : "north"}]
    if {$orient in {MX R180}} {
        set side [expr {$side eq "south" ? "north" : "south"}]
    }
    return $side
}
if {[pin_side $hist_master $hist_orient] ne "south" || [pin_side $lut_master $lut_orient] ne "north"} {
    error "macro orientations do not face the pins into the pair band"
}

# columns from west to east, tag strip at the east end
set hist [macros_by_pair $hist_master]
set lut [macros_by_pair $lut_master]
set hist_w [microns [[[lindex $hist 0] getMaster] getWidth]]
set hist_h [microns [[[lindex $hist 0] getMaster] getHeight]]
set lut_w [microns [[[lindex $lut 0] getMaster] getWidth]]
set lut_h [microns [[[lindex $lut 0] getMaster] getHeight]]
set column_width [expr {max($hist_w, $lut_w)}]
# The west area takes its planned width and the tag strip the rest of the core's width.
set west_width $west_width_target
# Channels between the columns, from west to east, each as wide as the nets that cross there need.
set channels_total [tcl::mathop::+ {*}$channel_widths]
set strip_width [expr {$core_x1 - $core_x0 - 4 * $column_width - $channels_total - $west_width}]
if {[llength $channel_widths] != 3 || $strip_width < $tag_strip_width || [tcl::mathfunc::min {*}$channel_widths] < $min_channel_width} {
    error [format "core width %.1f um cannot hold the west area, four columns, channels of %s um and a tag strip of %.1f um" \
        [expr {$core_x1 - $core_x0}] $channel_widths $tag_strip_width]
}

# rows from north to south; the histogram row stands flush with the core's north edge, on the row grid
set hist_y [snap [expr {$core_y1 - $hist_h}] $core_y0 $row_height]
set lut_y [snap [expr {$hist_y - $pair_band_height - $lut_h}] $core_y0 $row_height]
set south_top [expr {$lut_y - $macro_halo}]

set column_x {}
set offset [expr {$core_x0 + $west_width}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [snap $offset $core_x0 $site_width]
    if {$pair < 3} {
        set offset [expr {$offset + $column_width + [lindex $channel_widths $pair]}]
    }
    lappend column_x $x
    set hist_x [snap [expr {$x + ($column_width - $hist_w) / 2}] $x $site_width]
    set lut_x [snap [expr {$x + [dict get {west 0.0 centre 0.5 east 1.0} $lut_column_side] * ($column_width - $lut_w)}] $x $site_width]
    place_macro -macro_name [[lindex $hist $pair] getName] -location [list $hist_x $hist_y] -orientation $hist_orient -exact
    place_macro -macro_name [[lindex $lut $pair] getName] -location [list $lut_x $lut_y] -orientation $lut_orient -exact
}

# halos and rows
foreach inst [concat $hist $lut] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {min([microns [$box yMax]] + $macro_halo, $core_y1)}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between the columns, kept for the TDC nets down to the band. Below the band they open into
# the rows beside the lookup macros, which take the band's and the taggers' logic, so they stay open.
set lut_top [expr {$lut_y + $lut_h}]
for {set pair 1} {$pair < 4} {incr pair} {
    set west [expr {max([[[lindex $hist [expr {$pair - 1}]] getBBox] xMax], [[[lindex $lut [expr {$pair - 1}]] getBBox] xMax])}]
    set east [expr {min([[[lindex $hist $pair] getBBox] xMin], [[[lindex $lut $pair] getBBox] xMin])}]
    create_blockage -max_density $channel_max_density \
        -region [list [microns $west] $lut_top [microns $east] $core_y1]
}

# Each band's nets to its taggers, and column 3's to the merge area, run down beside their lookup
# macro and turn at its south-east corner, so cells are kept sparse there to leave them Metal2.
foreach macro $lut {
    set corner_x [microns [[$macro getBBox] xMax]]
    create_blockage -max_density $strip_corner_density -region [list $corner_x [expr {$south_top - $strip_corner_size / 2}] \
        [expr {$corner_x + $strip_corner_size}] [expr {$lut_y + $strip_corner_size}]]
}

# pins
proc place_pin_row {names side layer start pitch} {
    set die_y1 [[[ord::get_db_block] getDieArea] yMax]
    set position $start
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        if {$side eq "north"} {
            set location [list $position [expr {[microns $die_y1] - $::pin_length / 2}]]
            set size [list $::pin_width $::pin_length]
            set position [expr {$position + $pitch}]
        } else {
            set location [list [expr {$::pin_length / 2}] $position]
            set size [list $::pin_length $::pin_width]
            set position [expr {$position - $pitch}]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc channel_pins {channel} {
    return [concat [list "tdc_valid\[$channel\]"] [bus tdc_code [expr {8 * $channel}] [expr {8 * $channel + 7}]]]
}

set metal_x [lindex [dict get $track_pitches $north_pin_layer] 0]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [lindex $column_x $pair]
    set even [channel_pins [expr {2 * $pair}]]
    set odd [channel_pins [expr {2 * $pair + 1}]]
    place_pin_row $even north $north_pin_layer [snap [expr {$x + $tdc_pin_pitch}] 0 $metal_x] $tdc_pin_pitch
    set odd_start [expr {$x + $column_width - $tdc_pin_pitch * [llength $odd]}]
    place_pin_row $odd north $north_pin_layer [snap $odd_start 0 $metal_x] $tdc_pin_pitch
}

set middle [expr {[lindex $column_x 2] - [lindex $channel_widths 1] / 2}]
place_pin_row {core_clk epoch} north $north_pin_layer [snap [expr {$middle - $tdc_pin_pitch / 2}] 0 $metal_x] $tdc_pin_pitch

set tag_pins [concat {tag_valid tag_ready tag_flag} [bus tag_channel 0 2] [bus tag_time 0 47]]
set strip_x [expr {$core_x1 - $strip_width}]
set tag_start [expr {$strip_x + ($strip_width - $tag_pin_pitch * ([llength $tag_pins] - 1)) / 2}]
place_pin_row $tag_pins north $north_pin_layer [snap $tag_start 0 $metal_x] $tag_pin_pitch

# west edge from north to south, one pin a row, clear of the rails
set west_pins [concat {reg_clk reg_rst_n reg_req reg_write} [bus reg_addr 0 11] [bus reg_wdata 0 31] \
    {reg_ack} [bus reg_rdata 0 31] {core_rst_n test_mode scan_en} [bus scan_in 0 7] [bus scan_out 0 7]]
set west_span [expr {$west_pin_pitch * ([llength $west_pins] - 1)}]
set west_start [expr {($core_y0 + $south_top + $west_span) / 2}]
set west_start [expr {[snap $west_start $core_y0 $row_height] + 4 * [lindex [dict get $track_pitches $west_pin_layer] 1]}]
place_pin_row $west_pins west $west_pin_layer $west_start $west_pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

report [format "columns at x = %s, west area %.1f um, channels %s um, tag strip %.1f um" \
    [lmap x $column_x {format %.2f $x}] $west_width $channel_widths $strip_width]
report [format "south region %.2f x %.2f um, tag strip above it %.2f x %.2f um" \
    [expr {$core_x1 - $core_x0}] [expr {$south_top - $core_y0}] $strip_width [expr {$core_y1 - $south_top}]]
report [format "histogram row y = %.2f, lookup row y = %.2f, pair band %.2f um" \
    $hist_y $lut_y [expr {$hist_y - $lut_y - $lut_h}]]

# gaps between the macros of each row, west to east
foreach label {histogram lookup} row [list $hist $lut] {
    set edges [list $core_x0]
    foreach inst $row {
        lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
    }
    lappend edges $core_x1
    report "$label row gaps: [lmap {west east} $edges {format %.2f [expr {$east - $west}]}] um, lookup macros at the $lut_column_side side"
}
