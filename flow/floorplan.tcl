# ----------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, memories, taps and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start floorplan

read_libraries
read_verilog $netlist
link_design $top
read_sdc $flow_sdc
set_layer_values

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site_obj [$lib findSite $site]
    if {$site_obj ne "NULL"} break
}
set site_width [expr {[$site_obj getWidth] / double($dbu)}]
set row_height [expr {[$site_obj getHeight] / double($dbu)}]
set big_ram    [lindex $ram_masters 0]
set small_ram  [lindex $ram_masters 1]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size $big_ram]   big_w   big_h
lassign [master_size $small_ram] small_w small_h

# ============================================================================
# Outline
# ============================================================================
# Cell area counts every flop at its scan twin's size, since the swap comes
# next and the outline must hold the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match "${plain}_*" $name]} {
            set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
            break
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

lassign $notch_share notch_x notch_y
set leg_need [expr {4 * $big_w + 2 * $link_ctx_channel + $pair_gap + $min_leg_margin}]
set height_need [expr {$big_h + $min_south_room}]
if {$outline_from eq "utilization"} {
    # Taps take about 0.45% of the rows
    set core_need [expr {($cell_area + $macro_area) / ($target_util - 0.0045)}]
    set aspect    [expr {$box_height / $box_width}]
    set box_width  [expr {sqrt($core_need / ((1.0 - $notch_x * $notch_y) * $aspect))}]
    set box_height [expr {$box_width * $aspect}]
    if {$box_width * (1.0 - $notch_x) < $leg_need} {
        puts "floorplan: west leg widened to hold the memories, utilization falls below target"
        set box_width [expr {$leg_need / (1.0 - $notch_x)}]
    }
    if {$box_height < $height_need} {
        puts "floorplan: box made taller to hold the memories, utilization falls below target"
        set box_height $height_need
    }
}

proc snap {value step} { expr {round($value / $step) * $step} }
set width   [snap $box_width  [expr {$site_width * 10}]]
set height  [snap $box_height $row_height]
set notch_w [snap [expr {$width * $notch_x}]  [expr {$site_width * 10}]]
set notch_h [snap [expr {$height * $notch_y}] $row_height]
set leg_w   [expr {$width - $notch_w}]
set leg_h   [expr {$height - $notch_h}]

set outline [list 0 0  $width 0  $width $leg_h  $leg_w $leg_h  $leg_w $height  0 $height]

# The core stops one row short of the die's north and south edges. A rail
# on a die edge lies half outside it, and the grid drops its via stacks, so
# the edge rows would hang on rails fed from their far ends. Below the
# notch the M9 straps end 1 um short of the edge, so the core stops four
# rows short there.
set core_bottom $row_height
set core_top    [expr {$leg_h - 4 * $row_height}]
set core_north  [expr {$height - $row_height}]
set core [list 0 $core_bottom  $width $core_bottom  $width $core_top  $leg_w $core_top  $leg_w $core_north  0 $core_north]
puts [format "floorplan: box %.3f x %.3f um, notch %.3f x %.3f um, L core %.1f um2" \
    $width $height $notch_w $notch_h [expr {$width * $height - $notch_w * $notch_h}]]
puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2" $cell_area $macro_area]

initialize_floorplan -die_area $outline -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Memories
# ============================================================================
# Link and context banks stand in the west leg, flush with the core's north edge,
# in pairs whose pin edges face a shared channel. Address and control pins
# lie at the top of the macro in R0, so both orientations flip it in y: R180
# turns the pins east, MX keeps them west.
set big_y [expr {$core_north - $big_h}]
set banks [macros_of $big_ram]
set link_banks {}
set ctx_banks  {}
foreach inst $banks {
    if {[string match -nocase "*link*" [$inst getName]]} { lappend link_banks $inst } else { lappend ctx_banks $inst }
}
if {[llength $link_banks] != 2 || [llength $ctx_banks] != 2} {
    puts "floorplan: link banks not told apart by name, taking the banks in name order"
    set link_banks [lrange $banks 0 1]
    set ctx_banks  [lrange $banks 2 3]
}

set x 0.0
foreach pair [list $link_banks $ctx_banks] {
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list $x $big_y] -orientation R180
    set x [expr {$x + $big_w + $link_ctx_channel}]
    place_macro -macro_name [$east getName] -location [list $x $big_y] -orientation MX
    set x [expr {$x + $big_w + $pair_gap}]
}

# Bucket memories stand on the south edge of the south-east leg, flush with
# the east corner, in pairs facing their channel; address pins face north.
set buckets [macros_of $small_ram]
set x [expr {$width - 2 * (2 * $small_w + $bucket_channel) - $bucket_gap}]
foreach {west east} $buckets {
    place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + $small_w + $bucket_channel}]
    place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + $small_w + $bucket_gap}]
}

foreach inst [concat $banks $buckets] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ============================================================================
# Rows and taps
# ============================================================================
# Row pieces narrower than row_min_width beside a macro are dropped: the tap
# cutter leaves such pieces without taps.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

foreach inst [concat $banks $buckets] {
    set box [$inst getBBox]
    set h [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# Link channel
# Without this the global placer fills the channel with busy vector logic,
# which has no pins on the link banks, and its wires then run the channel's
# length through the columns under the M9 straps. Being soft, the blockage
# still takes repair and tree buffers.
set west [[lindex $link_banks 0] getBBox]
set east [[lindex $link_banks 1] getBBox]
set channel [odb::dbBlockage_create $block [expr {[$west xMax] + $h}] [$west yMin] \
    [expr {[$east xMin] - $h}] [$west yMax]]
$channel setSoft

# ============================================================================
# Pins
# ============================================================================
proc ports_like {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend found [$term getName]; break }
        }
    }
    lsort -dictionary $found
}

# Spreads ports evenly along one edge stretch. Each pin lies inside the die
# against the edge; the notch edges face out of the die toward the notch.
# Pins sit on the layer's tracks, since M4 and M5 allow wires on the grid
# only. Along the notch edges the router takes the region outside the die
# as an obstruction on every layer, so pins there stand pin_notch_gap off
# the edge; touching it counts as a short.
proc place_edge_pins {ports layer edge at from to} {
    set count [llength $ports]
    if {$count == 0} return
    set step  [expr {($to - $from) / double($count)}]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set depth $::pin_depth
    set gap   [expr {$edge in {north east} ? $::pin_notch_gap : 0.0}]
    set inset [expr {$gap + $depth / 2.0}]
    lassign [dict get $::pin_tracks $layer] offset pitch
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [expr {$at + $inset}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {$at - $inset}] $along]; set size [list $depth $width] }
            south { set location [list $along [expr {$at + $inset}]]; set size [list $width $depth] }
            north { set location [list $along [expr {$at - $inset}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

set keep $pin_edge_keep
set south_ports [concat \
    [ports_like {scan_en scan_mode scan_in*}] \
    [ports_like {axi_*}] \
    [ports_like {clk rst_n tick_toggle}] \
    [ports_like {scan_out*}]]
set south_end [expr {$width - 2 * (2 * $small_w + $bucket_channel) - $bucket_gap - $keep}]

place_edge_pins [ports_like {cmd_*}] $pin_layer_h west 0 $keep [expr {$big_y - $macro_halo - $keep}]
place_edge_pins $south_ports $pin_layer_v south 0 $keep $south_end
place_edge_pins [ports_like {evt_*}] $pin_layer_v north $leg_h [expr {$leg_w + $keep}] [expr {$width - $keep}]
place_edge_pins [ports_like {crd_*}] $pin_layer_h east $leg_w [expr {$leg_h + $keep}] [expr {$leg_h + $notch_h / 2}]

set_routing_layers -signal $signal_layers -clock $clock_layers

write_stage floorplan
write_verilog $build_dir/floorplan.v
stage_end floorplan
