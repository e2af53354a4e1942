# ==========================================================================
# grouper.tcl
# OpenROAD flow layer of the grouper bus planner
# ==========================================================================

package require json

namespace eval grouper {
    variable binary       grouper
    variable layer_nets   {}
    variable clock_marked {}
    variable clock_range  {}
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc grouper::options {spec arguments} {
    set result [dict create]
    foreach {key default} $spec {
        dict set result $key $default
    }
    foreach {key value} $arguments {
        set name [string trimleft $key -]
        if {![dict exists $result $name]} {
            error "grouper: unknown option $key"
        }
        dict set result $name $value
    }
    dict for {key value} $result {
        if {$value eq "\0"} {
            error "grouper: option -$key is required"
        }
    }
    return $result
}

proc grouper::block {} {
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        error "grouper: no design is loaded"
    }
    return $block
}

proc grouper::orient {name} {
    switch -- $name {
        N  { return R0 }
        FN { return MY }
        FS { return MX }
        default { error "grouper: orientation $name is not N, FN or FS" }
    }
}

# --------------------------------------------------------------------------
# Replay
# --------------------------------------------------------------------------

# Every line is checked before the first edit, so a bad change list leaves
# the database untouched.
proc grouper::replay {args} {
    set option [grouper::options {changes "\0"} $args]
    set path [dict get $option changes]
    set block [grouper::block]
    set db [ord::get_db]

    set file [open $path r]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file

    # parse and check
    set edits {}
    set new_nets [dict create]
    set new_insts [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} { continue }
        if {[catch {::json::json2dict $line} edit]} {
            error "grouper: $path:$number: not a JSON object"
        }
        if {![dict exists $edit op]} {
            error "grouper: $path:$number: no op"
        }
        set op [dict get $edit op]
        switch -- $op {
            header {
                if {$number != 1} {
                    error "grouper: $path:$number: header is not the first line"
                }
                set units [$block getDefUnits]
                if {[dict get $edit dbu_per_um] != $units} {
                    error "grouper: $path:$number: dbu_per_um [dict get $edit dbu_per_um] differs from the database's $units"
                }
                if {[dict get $edit design] ne [$block getName]} {
                    error "grouper: $path:$number: design [dict get $edit design] is not [$block getName]"
                }
            }
            add_net {
                set net [dict get $edit net]
                if {[$block findNet $net] ne "NULL" || [dict exists $new_nets $net]} {
                    error "grouper: $path:$number: net $net exists"
                }
                dict set new_nets $net 1
            }
            add_inst {
                set inst [dict get $edit inst]
                if {[$block findInst $inst] ne "NULL" || [dict exists $new_insts $inst]} {
                    error "grouper: $path:$number: instance $inst exists"
                }
                if {[$db findMaster [dict get $edit master]] eq "NULL"} {
                    error "grouper: $path:$number: master [dict get $edit master] is not loaded"
                }
                grouper::orient [dict get $edit orient]
                dict set new_insts $inst [dict get $edit master]
            }
            connect - disconnect {
                set inst [dict get $edit inst]
                set net [dict get $edit net]
                if {![dict exists $new_insts $inst] && [$block findInst $inst] eq "NULL"} {
                    error "grouper: $path:$number: no instance $inst"
                }
                if {![dict exists $new_nets $net] && [$block findNet $net] eq "NULL"} {
                    error "grouper: $path:$number: no net $net"
                }
            }
            set_layers {
                foreach key {net min max} {
                    if {![dict exists $edit $key]} {
                        error "grouper: $path:$number: set_layers without $key"
                    }
                }
                foreach layer [list [dict get $edit min] [dict get $edit max]] {
                    if {[[$db getTech] findLayer $layer] eq "NULL"} {
                        error "grouper: $path:$number: no layer $layer"
                    }
                }
            }
            set_dont_touch {
                if {![dict exists $edit net] && ![dict exists $edit inst]} {
                    error "grouper: $path:$number: set_dont_touch names no object"
                }
            }
            default {
                error "grouper: $path:$number: unknown op $op"
            }
        }
        lappend edits [list $number $edit]
    }

    # apply
    variable layer_nets
    set counts [dict create]
    foreach item $edits {
        lassign $item number edit
        set op [dict get $edit op]
        dict incr counts $op
        switch -- $op {
            add_net {
                odb::dbNet_create $block [dict get $edit net]
            }
            add_inst {
                set master [$db findMaster [dict get $edit master]]
                set inst [odb::dbInst_create $block $master [dict get $edit inst]]
                $inst setOrient [grouper::orient [dict get $edit orient]]
                $inst setLocation [dict get $edit x] [dict get $edit y]
                $inst setPlacementStatus PLACED
            }
            connect {
                set iterm [grouper::iterm $block $path $number $edit]
                $iterm connect [$block findNet [dict get $edit net]]
            }
            disconnect {
                set iterm [grouper::iterm $block $path $number $edit]
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne [dict get $edit net]} {
                    error "grouper: $path:$number: [dict get $edit inst]/[dict get $edit pin] is not on [dict get $edit net]"
                }
                $iterm disconnect
            }
            set_layers {
                lappend layer_nets [list [dict get $edit net] [dict get $edit min] [dict get $edit max]]
            }
            set_dont_touch {
                if {[dict exists $edit net]} {
                    [$block findNet [dict get $edit net]] setDoNotTouch 1
                } else {
                    [$block findInst [dict get $edit inst]] setDoNotTouch 1
                }
            }
        }
    }
    puts "grouper: replayed $path: [dict get $counts]"
    return $counts
}

proc grouper::iterm {block path number edit} {
    set inst [$block findInst [dict get $edit inst]]
    set iterm [$inst findITerm [dict get $edit pin]]
    if {$iterm eq "NULL"} {
        error "grouper: $path:$number: no pin [dict get $edit inst]/[dict get $edit pin]"
    }
    return $iterm
}

# --------------------------------------------------------------------------
# Layer ranges
# --------------------------------------------------------------------------

# The global router keeps a net inside a layer range of its own only for a
# non-leaf clock net (sigType CLOCK with no register clock pin), which gets
# the clock range of set_routing_layers. The planned nets of the range most
# of them share are marked CLOCK and that range becomes the clock range.
# Nets planned for another range stay on the signal range and are listed.
# The clock tree's own non-leaf nets take the same range. Call after
# pin_access and just before global_route, and grouper::release_layers right
# after it, because the parasitics estimate and the repair steps treat CLOCK
# nets as clock nets.
proc grouper::apply_layers {} {
    variable layer_nets
    variable clock_marked
    variable clock_range
    set block [grouper::block]
    set tech [[ord::get_db] getTech]

    # range of most nets
    set ranges [dict create]
    foreach item $layer_nets {
        lassign $item name low high
        dict lappend ranges "$low-$high" $name
    }
    if {[dict size $ranges] == 0} {
        error "grouper: no set_layers in the replayed change list"
    }
    set chosen ""
    dict for {range names} $ranges {
        if {$chosen eq "" || [llength $names] > [llength [dict get $ranges $chosen]]} {
            set chosen $range
        }
    }

    # clock nets already present
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    }

    set clock_marked {}
    set missing {}
    foreach name [dict get $ranges $chosen] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend missing $name
            continue
        }
        $net setSigType CLOCK
        lappend clock_marked $net
    }
    set clock_range [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
    lassign [split $chosen -] low high
    $block setMinLayerForClock [[$tech findLayer $low] getRoutingLevel]
    $block setMaxLayerForClock [[$tech findLayer $high] getRoutingLevel]
    puts "grouper: [llength $clock_marked] planned nets routed on $chosen as non-leaf clock nets,\
        beside $clock_nets clock nets already in the design"
    if {[llength $missing] > 0} {
        puts "grouper: [llength $missing] planned nets are no longer in the design, first [lindex $missing 0]"
    }
    dict for {range names} $ranges {
        if {$range ne $chosen} {
            puts "grouper: [llength $names] nets planned for $range keep the signal range"
        }
    }
    return [llength $clock_marked]
}

# Layer ranges of a change list replayed in an earlier session, for
# grouper::apply_layers in a routing session of the saved database
proc grouper::read_layers {args} {
    set option [grouper::options {changes "\0"} $args]
    variable layer_nets
    set path [dict get $option changes]
    set tech [[ord::get_db] getTech]

    set file [open $path r]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file

    set found {}
    set number 0
    foreach line $lines {
        incr number
        if {![string match {*"set_layers"*} $line]} { continue }
        if {[catch {::json::json2dict $line} edit]} {
            error "grouper: $path:$number: not a JSON object"
        }
        if {![dict exists $edit op] || [dict get $edit op] ne "set_layers"} { continue }
        foreach key {net min max} {
            if {![dict exists $edit $key]} {
                error "grouper: $path:$number: set_layers without $key"
            }
        }
        foreach layer [list [dict get $edit min] [dict get $edit max]] {
            if {[$tech findLayer $layer] eq "NULL"} {
                error "grouper: $path:$number: no layer $layer"
            }
        }
        lappend found [list [dict get $edit net] [dict get $edit min] [dict get $edit max]]
    }
    set layer_nets $found
    return [llength $layer_nets]
}

proc grouper::release_layers {} {
    variable clock_marked
    variable clock_range
    set block [grouper::block]
    foreach net $clock_marked {
        $net setSigType SIGNAL
    }
    if {[llength $clock_range] == 2} {
        $block setMinLayerForClock [lindex $clock_range 0]
        $block setMaxLayerForClock [lindex $clock_range 1]
    }
    puts "grouper: [llength $clock_marked] planned nets back to SIGNAL, clock range restored"
    set clock_marked {}
    set clock_range {}
}

# Routed length of one net on each layer, dbu, from its detailed wire
proc grouper::wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} { break }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                    + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    return $lengths
}

# After detailed routing: the routed length of every planned net inside and
# outside its range, one line a net. Returns the smallest share inside.
proc grouper::routed_layers {args} {
    set option [grouper::options {out "\0"} $args]
    variable layer_nets
    set block [grouper::block]
    set tech [[ord::get_db] getTech]
    set units [$block getDefUnits]

    set file [open [dict get $option out] w]
    puts $file "net\tmin\tmax\tinside_um\toutside_um"
    set worst 1.0
    set totals [dict create]
    foreach item $layer_nets {
        lassign $item name low high
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set bottom [[$tech findLayer $low] getRoutingLevel]
        set top [[$tech findLayer $high] getRoutingLevel]
        set inside 0
        set outside 0
        dict for {layer length} [grouper::wire_lengths $net] {
            dict incr totals $layer $length
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level >= $bottom && $level <= $top} {
                incr inside $length
            } else {
                incr outside $length
            }
        }
        if {$inside + $outside > 0} {
            set worst [expr {min($worst, double($inside) / ($inside + $outside))}]
        }
        puts $file [format "%s\t%s\t%s\t%.2f\t%.2f" $name $low $high \
            [expr {double($inside) / $units}] [expr {double($outside) / $units}]]
    }
    close $file
    return [dict create worst $worst lengths $totals]
}

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

proc grouper::plan {args} {
    set option [grouper::options {settings "\0" def "\0" verilog "\0" out "\0"} $args]
    variable binary

    file mkdir [file dirname [dict get $option def]]
    write_def [dict get $option def]
    write_verilog [dict get $option verilog]

    set start [clock milliseconds]
    if {[catch {exec $binary plan [dict get $option settings] --out [dict get $option out] 2>@1} message]} {
        error "grouper: plan failed: $message"
    }
    puts $message
    puts [format "grouper: plan took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# --------------------------------------------------------------------------
# Signed-off slack
# --------------------------------------------------------------------------

# Run in a session that holds one mode and one corner, as sign-off does.
# Every timing endpoint of the top is listed once a check: the data pins of
# top-level registers, the partition inputs that carry a timing check and
# the output ports. A pin that paths only pass through is no endpoint.
proc grouper::signed_off {args} {
    set option [grouper::options {mode "\0" corner "\0" out "\0"} $args]
    set mode [dict get $option mode]
    set corner [dict get $option corner]

    set file [open [dict get $option out] w]
    puts $file "mode\tcorner\tcheck\tendpoint\tstartpoint\tslack_ps"
    set count 0
    foreach {check delay} {setup max hold min} {
        # An endpoint can head paths in several groups; its worst one counts
        set worst [dict create]
        set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e20} { continue }
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} { continue }
            dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        }
        foreach endpoint [lsort [dict keys $worst]] {
            lassign [dict get $worst $endpoint] slack start
            puts $file [format "%s\t%s\t%s\t%s\t%s\t%.2f" $mode $corner $check $endpoint $start $slack]
            incr count
        }
    }
    close $file
    if {$count == 0} {
        error "grouper: no timed endpoint found"
    }
    puts "grouper: wrote $count endpoint slacks to [dict get $option out]"
}

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

# Trial tree: placeholder sinks on a grid in the channel rows of every
# clock net, then the stock tree builder or the flow's own (-build). Runs
# in a scratch session, so the caller's database is never changed.
proc grouper::trial_tree {args} {
    set option [grouper::options {
        clock_nets "\0" flop "\0" pitch_um 100 out "\0" cts_args "" regions "" build ""
    } $args]
    set block [grouper::block]
    set db [ord::get_db]
    set master [$db findMaster [dict get $option flop]]
    if {$master eq "NULL"} {
        error "grouper: no master [dict get $option flop]"
    }
    set units [$block getDefUnits]
    set pitch [expr {int([dict get $option pitch_um] * $units)}]

    # sink sites
    # One site per pitch square that holds a row: the point of its rows
    # nearest the square's centre. Channels narrower than the pitch, or
    # between two grid lines, still get their sinks this way.
    set width [$master getWidth]
    set sites [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} { continue }
        set y [$box yMin]
        set j [expr {$y / $pitch}]
        set centre_y [expr {$j * $pitch + $pitch / 2}]
        for {set i [expr {[$box xMin] / $pitch}]} {$i <= [$box xMax] / $pitch} {incr i} {
            set centre_x [expr {$i * $pitch + $pitch / 2}]
            set x [expr {min(max($centre_x, [$box xMin]), [$box xMax] - $width)}]
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {[dict exists $sites $i,$j] && [lindex [dict get $sites $i,$j] 0] <= $distance} { continue }
            dict set sites $i,$j [list $distance $x $y [$row getOrient]]
        }
    }

    # placeholder sinks
    set index 0
    foreach name [dict get $option clock_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "grouper: no clock net $name"
        }
        set first $index

        # A net with a region, in um, gets sinks only inside it
        set region {}
        if {[dict exists [dict get $option regions] $name]} {
            set region [lmap value [dict get [dict get $option regions] $name] {expr {round($value * $units)}}]
        }
        dict for {key site} $sites {
            lassign $site distance x y orient
            if {[llength $region] == 4} {
                lassign $region x0 y0 x1 y1
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { continue }
            }
            set inst [odb::dbInst_create $block $master "grouper_sink_${index}"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm CLK] connect $net
            incr index
        }
        if {$index == $first} {
            error "grouper: no row has room for a placeholder sink of $name"
        }
    }
    puts "grouper: $index placeholder sinks"

    # A flow with a tree builder of its own names it in -build
    detailed_placement
    if {[dict get $option build] ne ""} {
        uplevel #0 [dict get $option build]
    } else {
        clock_tree_synthesis {*}[dict get $option cts_args]
    }
    write_db [dict get $option out]
}

# One session a mode and corner: writes one entry of the arrival file.
proc grouper::arrivals {args} {
    set option [grouper::options {mode "\0" corner "\0" out "\0"} $args]
    set block [grouper::block]

    # A pin property read before the timing graph exists crashes the timer
    sta::find_timing

    set entries {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set sinks {}
        set instances [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            foreach iterm [$inst getITerms] {
                if {![$iterm isClocked] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
                set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
                if {$pin eq ""} { continue }
                set clocks [get_property $pin clocks]
                if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} { continue }
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival eq "" || ![string is double -strict $arrival]} { continue }
                # A partition whose second clock pin is fed through a clock
                # mux (a parser's port side in coresync) sees one clock on
                # two pins. The earliest pin, reached without the mux, is
                # kept, as the file holds one arrival an instance.
                if {[string match grouper_sink_* $name]} {
                    lappend sinks $arrival
                } elseif {[$master isBlock]} {
                    if {![dict exists $instances $name] || $arrival < [dict get $instances $name]} {
                        dict set instances $name $arrival
                    }
                }
            }
        }
        if {[llength $sinks] == 0} { continue }
        set mean [expr {[tcl::mathop::+ {*}$sinks] / double([llength $sinks])}]
        set fields [list "\"clock\": \"$clock_name\"" "\"mode\": \"[dict get $option mode]\"" \
            "\"corner\": \"[dict get $option corner]\"" [format "\"channel_ps\": %.2f" $mean]]
        set items {}
        dict for {name value} $instances {
            lappend items [format "\"%s\": %.2f" $name $value]
        }
        lappend fields "\"instances\": {[join $items {, }]}"
        lappend entries "{[join $fields {, }]}"
    }
    if {[llength $entries] == 0} {
        error "grouper: no clock reached a placeholder sink"
    }
    set file [open [dict get $option out] w]
    puts $file [join $entries "\n"]
    close $file
}

# Joins the entries of every session into the arrival file.
proc grouper::clock_offsets {args} {
    set option [grouper::options {parts "\0" out "\0"} $args]
    set entries {}
    foreach part [dict get $option parts] {
        set file [open $part r]
        foreach line [split [string trim [read $file]] "\n"] {
            if {[string trim $line] ne ""} {
                ::json::json2dict $line
                lappend entries $line
            }
        }
        close $file
    }
    if {[llength $entries] == 0} {
        error "grouper: no clock arrival entries"
    }
    set file [open [dict get $option out] w]
    puts $file "{\"version\": 1, \"arrivals\": \[\n  [join $entries ",\n  "]\n\]}"
    close $file
}
