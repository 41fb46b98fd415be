read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel [expr {0.3 * $dbu}]

# PALETTE
set colours {
    background {30 30 30}
    rows {62 62 62}
    macro {205 205 205}
    other {125 125 125}
    thread0 {31 119 180}
    thread1 {174 199 232}
    thread2 {44 160 44}
    thread3 {152 223 138}
    thread4 {148 103 189}
    thread5 {197 176 213}
    thread6 {23 190 207}
    thread7 {158 218 229}
    cam {188 189 34}
    lookup {214 39 40}
    store_data {255 127 14}
    miss_table {140 86 75}
    merge_list {227 119 194}
    fill {255 215 0}
    drain {255 152 150}
    regs {255 255 255}
    text {230 230 230}
}
set index 0
foreach {name rgb} $colours {
    set colour($name) $index
    incr index
}

# UNITS BY NAME
# The store entries take their thread's colour: the flops named after the entry and the flops below its clock
# gate, through the clock tree's buffers.
array set unit {}
proc mark_clock_loads {net name} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set ::unit($load) $name
        if {![[$load getMaster] isSequential]} {
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    mark_clock_loads [$output getNet] $name
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_store_cam\.g_thread\\?\[(\d+)\\?\]\.g_entry} $name -> thread]} {
        set unit($inst) thread$thread
        if {[string match *u_entry_gate* $name]} {
            mark_clock_loads [[$inst findITerm GCLK] getNet] thread$thread
        }
    } elseif {[regexp {^u_store_cam\.g_read\\?\[(\d+)\\?\]\.} $name -> thread]} {
        set unit($inst) thread$thread
    } elseif {[regexp {^u_(store_cam|lookup|store_data|miss_table|merge_list|fill|drain|regs)\.} $name -> prefix]} {
        if {![info exists unit($inst)]} {
            set unit($inst) [expr {$prefix eq "store_cam" ? "cam" : $prefix}]
        }
    }
}

# UNITS BY CONNECTION
# Synthesis leaves combinational cells unnamed. Each takes the unit that drives it most strongly, an input counting
# by one over its net's fanout, so the broadcast nets hardly count. A cell that reads entries of two threads belongs
# to the shared CAM logic. Cells still without a unit then take the unit of their loads.
proc fanout {net} {
    return [llength [$net getITerms]]
}
proc weigh {inst direction} {
    set weights {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "inputs" && [$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [info exists ::unit([$driver getInst])]} {
                set key $::unit([$driver getInst])
                set weight [expr {[dict exists $weights $key] ? [dict get $weights $key] : 0.0}]
                dict set weights $key [expr {$weight + 1.0 / [fanout $net]}]
            }
        } elseif {$direction eq "loads" && [$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [info exists ::unit([$load getInst])]} {
                    dict incr weights $::unit([$load getInst])
                }
            }
        }
    }
    return $weights
}
proc strongest {weights} {
    set best ""
    set threads 0
    dict for {name weight} $weights {
        if {[string match thread* $name]} {
            incr threads
        }
        if {$best eq "" || $weight > [dict get $weights $best]} {
            set best $name
        }
    }
    if {$threads > 1 && [string match thread* $best]} {
        return cam
    }
    return $best
}

set open {}
foreach inst [$block getInsts] {
    if {![info exists unit($inst)] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        lappend open $inst
    }
}
foreach direction {inputs loads} {
    set grown 1
    while {$grown} {
        set grown 0
        set rest {}
        foreach inst $open {
            set best [strongest [weigh $inst $direction]]
            if {$best ne ""} {
                set unit($inst) $best
                set grown 1
            } else {
                lappend rest $inst
            }
        }
        set open $rest
    }
}

# RASTER
set die [$block getDieArea]
set width [expr {int(ceil(double([$die xMax]) / $pixel))}]
set height [expr {int(ceil(double([$die yMax]) / $pixel))}]
set blank [lrepeat $width $colour(background)]
set image [lrepeat $height $blank]
proc fill_box {x0 y0 x1 y1 value} {
    set left [expr {int($x0 / $::pixel)}]
    set right [expr {min($::width - 1, max($left, int(ceil(double($x1) / $::pixel)) - 1))}]
    set bottom [expr {int($y0 / $::pixel)}]
    set top [expr {min($::height - 1, max($bottom, int(ceil(double($y1) / $::pixel)) - 1))}]
    for {set y $bottom} {$y <= $top} {incr y} {
        set line [expr {$::height - 1 - $y}]
        for {set x $left} {$x <= $right} {incr x} {
            lset ::image $line $x $value
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour(rows)
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour(macro)
    } elseif {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
        set name [expr {[info exists unit($inst)] ? $unit($inst) : "other"}]
        fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour($name)
    }
}

# LEGEND
# Drawn in the notch with a 3 x 5 pixel font at twice its size.
set glyphs {
    A {.#. #.# ### #.# #.#} B {##. #.# ##. #.# ##.} C {### #.. #.. #.. ###} D {##. #.# #.# #.# ##.}
    E {### #.. ##. #.. ###} F {### #.. ##. #.. #..} G {### #.. #.# #.# ###} H {#.# #.# ### #.# #.#}
    I {### .#. .#. .#. ###} K {#.# #.# ##. #.# #.#} L {#.. #.. #.. #.. ###} M {#.# ### ### #.# #.#}
    N {##. #.# #.# #.# #.#} O {### #.# #.# #.# ###} P {### #.# ### #.. #..} R {##. #.# ##. #.# #.#}
    S {### #.. ### ..# ###} T {### .#. .#. .#. .#.} U {#.# #.# #.# #.# ###} 0 {### #.# #.# #.# ###}
    1 {.#. ##. .#. .#. ###} 2 {### ..# ### #.. ###} 3 {### ..# ### ..# ###} 4 {#.# #.# ### ..# ..#}
    5 {### #.. ### ..# ###} 6 {### #.. ### #.# ###} 7 {### ..# ..# ..# ..#}
}
proc fill_pixels {left top columns rows value} {
    for {set y $top} {$y < $top + $rows} {incr y} {
        for {set x $left} {$x < $left + $columns} {incr x} {
            lset ::image $y $x $value
        }
    }
}
proc draw_text {left top text} {
    foreach letter [split $text ""] {
        if {[dict exists $::glyphs $letter]} {
            set y $top
            foreach line [dict get $::glyphs $letter] {
                set x $left
                foreach dot [split $line ""] {
                    if {$dot eq "#"} {
                        fill_pixels $x $y 2 2 $::colour(text)
                    }
                    incr x 2
                }
                incr y 2
            }
        }
        incr left 8
    }
}
set legend_left [expr {int(ceil(double([$die xMax]) / 2 / $pixel)) + 12}]
set legend_top 12
set column_names {
    {thread0 thread1 thread2 thread3 thread4 thread5 thread6 thread7}
    {cam lookup store_data miss_table merge_list fill drain regs other macro}
}
foreach names $column_names {
    set top $legend_top
    foreach name $names {
        fill_pixels $legend_left $top 14 10 $colour($name)
        set label [string toupper [string map {_ " " thread "thread " cam "cam shared"} $name]]
        draw_text [expr {$legend_left + 20}] $top $label
        incr top 16
    }
    incr legend_left 150
}

# PNG
# Written directly as an indexed image, because the GUI's eight highlight groups cannot tell fifteen units apart.
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set palette ""
foreach {name rgb} $colours {
    append palette [binary format ccc {*}$rgb]
}
set pixels ""
foreach line $image {
    append pixels [binary format cc* 0 $line]
}
set file [open $::env(LMQ_OUT) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE $palette]
puts -nonewline $file [chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $file [chunk IEND ""]
close $file
