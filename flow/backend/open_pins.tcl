# The abstract's obstructions cover its pins, so no router outside could reach them. Each
# obstruction is opened over the pins of its layer, grown by that layer's spacing and run out
# past the block's edge. A pair such as M3=M5 in ABSTRACT_OPEN_ALSO also opens M5 over the M3
# pins, for the via stacks that reach them.
set lef_file $::env(RESULTS)/abstract_final/$::env(DESIGN).lef

# spacing beside a wire and beyond its end, by layer
# The router takes an obstruction for wide metal, so the widest entry of a spacing table binds,
# or the reach of the end-of-line rule.
set tech [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $tech] \n] {
  if {$layer eq ""} {
    regexp {^LAYER (\S+)\s*$} $line -> layer
    set body {}
    continue
  }
  if {[string first "END $layer" $line] != 0} {
    lappend body [regsub {#.*} $line ""]
    continue
  }
  set body [join $body \n]
  if {[regexp -lineanchor {^\s*SPACING\s+([\d.]+)\s*;} $body -> side]} {
    set end [expr {[regexp {ENDTOEND\s+([\d.]+)} $body -> value] ? $value : $side}]
    set within [expr {[regexp {ENDOFLINE\s+[\d.]+\s+WITHIN\s+([\d.]+)} $body -> value] ? $value : 0.0}]
    set wide 0.0
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*((?:WIDTH[\s\d.]+)+);} $body -> rows]} {
      foreach row [regexp -all -inline {WIDTH[\s\d.]+} $rows] {
        set wide [expr {max($wide, [lindex $row end])}]
      }
    }
    set spacing($layer) [expr {max($side, $within, $wide)}]
    set end_spacing($layer) [expr {max($end, $wide)}]
  }
  set layer ""
}
close $tech

# pins and obstructions of the written abstract
set lef [open $lef_file]
set lines [split [read $lef] \n]
close $lef
set pins {}
set obstructions {}
set section ""
set index -1
foreach line $lines {
  incr index
  set words [regexp -all -inline {\S+} $line]
  switch -regexp -- $line {
    {^\s*SIZE\s} {
      lassign [list [lindex $words 1] [lindex $words 3]] width height
    }
    {^\s*PIN \S+$} {
      set section pin
      set layer ""
    }
    {^\s*OBS$} {
      set section obs
      set layer ""
      set obs_first $index
    }
    {^\s*END \S+} {
      if {$section eq "pin"} {
        set section ""
      }
    }
    {^\s*END$} {
      if {$section eq "obs"} {
        set section ""
        set obs_end $index
      }
    }
    {^\s*LAYER } {
      set layer [lindex $words 1]
    }
    {^\s*RECT } {
      if {$section eq "pin" && $layer ne ""} {
        dict lappend pins $layer [lrange $words 1 4]
      } elseif {$section eq "obs"} {
        lappend obstructions $layer [lrange $words 1 4]
      }
    }
  }
}

# a pin's opening, run out past the obstruction where the pin meets the block's edge
proc opening {pin layer reach} {
  global spacing end_spacing width height
  lassign $pin x0 y0 x1 y1
  set side [expr {[info exists spacing($layer)] ? $spacing($layer) : 0.0}]
  set end [expr {[info exists end_spacing($layer)] ? $end_spacing($layer) : $side}]
  list [expr {$x0 <= 0.0 ? -$reach : $x0 - $side}] [expr {$y0 <= 0.0 ? -$reach : $y0 - $end}] \
    [expr {$x1 >= $width ? $width + $reach : $x1 + $side}] [expr {$y1 >= $height ? $height + $reach : $y1 + $end}]
}

# Openings in one row that lie closer than 0.2 um become one, since the slivers of obstruction
# between them would break the end-of-line rules at every pin.
proc join_row {holes} {
  set rows {}
  foreach hole $holes {
    dict lappend rows [list [lindex $hole 1] [lindex $hole 3]] $hole
  }
  set joined {}
  foreach row [dict values $rows] {
    set row [lsort -real -index 0 [lsort -real -index 2 $row]]
    set current [lindex $row 0]
    foreach hole [lrange $row 1 end] {
      if {[lindex $hole 0] - [lindex $current 2] < 0.2} {
        lset current 2 [expr {max([lindex $current 2], [lindex $hole 2])}]
      } else {
        lappend joined $current
        set current $hole
      }
    }
    lappend joined $current
  }
  return $joined
}

# rectangles that cover the box less the holes, joined along x in each band of y
proc subtract {box holes} {
  lassign $box left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $left && $x < $right} {
        lappend xs $x
      }
    }
    foreach y [list [lindex $hole 1] [lindex $hole 3]] {
      if {$y > $bottom && $y < $top} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set pieces {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set run {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set middle_x [expr {($x0 + $x1) / 2.0}]
      set middle_y [expr {($low + $high) / 2.0}]
      set covered 0
      foreach hole $holes {
        lassign $hole h0 h1 h2 h3
        if {$h0 <= $middle_x && $middle_x <= $h2 && $h1 <= $middle_y && $middle_y <= $h3} {
          set covered 1
          break
        }
      }
      if {$covered} {
        if {$run ne ""} {
          lappend pieces $run
        }
        set run {}
      } elseif {$run ne ""} {
        lset run 2 $x1
      } else {
        set run [list $x0 $low $x1 $high]
      }
    }
    if {$run ne ""} {
      lappend pieces $run
    }
  }
  return $pieces
}

proc microns {value} {
  string trimright [string trimright [format %.4f $value] 0] .
}

set also {}
foreach pair $::env(ABSTRACT_OPEN_ALSO) {
  lappend also {*}[split $pair =]
}
set body {}
set opened 0
foreach {layer box} $obstructions {
  lassign $box x0 y0 x1 y1
  set reach [expr {max($x1 - $x0, $y1 - $y0)}]
  set holes {}
  foreach {low high} [concat $layer $layer $also] {
    if {$high eq $layer && [dict exists $pins $low]} {
      foreach pin [dict get $pins $low] {
        lappend holes [opening $pin $layer $reach]
      }
    }
  }
  set inside {}
  foreach hole [join_row $holes] {
    lassign $hole h0 h1 h2 h3
    if {$h0 < $x1 && $h2 > $x0 && $h1 < $y1 && $h3 > $y0} {
      lappend inside $hole
    }
  }
  incr opened [llength $inside]
  lappend body "    LAYER $layer ;"
  set pieces [list $box]
  if {[llength $inside] > 0} {
    set pieces [subtract $box $inside]
  }
  foreach piece $pieces {
    lappend body "     RECT  [join [lmap value $piece {microns $value}]] ;"
  }
}

set text [join [concat [lrange $lines 0 $obs_first] $body [lrange $lines $obs_end end]] \n]
set edited [open $lef_file.new w]
puts -nonewline $edited $text
close $edited
file rename -force $lef_file.new $lef_file
puts "$lef_file: $opened pin openings in the obstructions of [expr {[llength $obstructions] / 2}] layers"
