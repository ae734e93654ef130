# Spare cells for later metal-only changes, in the clusters of spares.tsv beside this script

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Table
set table_path [file join [file dirname [file normalize [info script]]] spares.tsv]
set handle [open $table_path]
set table {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    lappend table [split $line \t]
  }
}
close $handle

set header [lindex $table 0]
set master_row [lindex $table 1]
if {[lrange $header 0 3] ne {cluster region x_um y_um} || [lindex $master_row 0] ne "master" \
    || [llength $master_row] != [llength $header]} {
  utl::error FLW 901 "$table_path: no cluster header and master row."
}
set kinds [lrange $header 4 end]
set masters {}
foreach kind $kinds name [lrange $master_row 4 end] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 902 "No cell $name for spare kind $kind in the libraries."
  }
  lappend masters $master
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} {
  utl::error FLW 902 "No cell TIELOx1_ASAP7_75t_L in the libraries."
}

# Regions
# The logic region runs from the core's west edge to the SRAM row, full height, and the north
# strip lies above the row. A centre may not fall on a macro or its 1 um halo.
set core [$block getCoreArea]
set row_west [$core xMax]
set row_top [$core yMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "fakeram_256x128"} {
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
if {$row_top == [$core yMin]} {
  utl::error FLW 903 "No tone SRAM in the block, so the regions can't be found."
}
set regions [dict create \
  logic [list [$core xMin] [$core yMin] $row_west [$core yMax]] \
  north [list $row_west $row_top [$core xMax] [$core yMax]]]
set halo [expr {round(1.0 * $units)}]

# Spares and tie cells
# Every input of a spare is tied low. A tie cell takes whole spares up to twelve inputs, so that
# each tie net stays within a few microns and a spare is freed by cutting one net.
set tie_fanout 12
set spare_cells {}
foreach row [lrange $table 2 end] {
  if {[llength $row] != [llength $header]} {
    utl::error FLW 904 "$table_path: row '[join $row { }]' has [llength $row] fields, not [llength $header]."
  }
  lassign $row cluster region x_um y_um
  if {![dict exists $regions $region] || ![string is double -strict $x_um] || ![string is double -strict $y_um]} {
    utl::error FLW 904 "$table_path: cluster $cluster has no known region or no centre."
  }
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]
  lassign [dict get $regions $region] x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    utl::error FLW 905 "Cluster $cluster at $x_um $y_um um lies outside the $region region."
  }
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x > $mx0 - $halo && $x < $mx1 + $halo && $y > $my0 - $halo && $y < $my1 + $halo} {
      utl::error FLW 905 "Cluster $cluster at $x_um $y_um um lies on a macro."
    }
  }

  set cells {}
  set tie_nets {}
  set tie_net NULL
  set tie_count 0
  set tie_load 0
  foreach kind $kinds master $masters count [lrange $row 4 end] {
    if {![string is integer -strict $count] || $count < 0} {
      utl::error FLW 904 "$table_path: cluster $cluster has count '$count' for $kind."
    }
    for {set n 0} {$n < $count} {incr n} {
      set name spare_${cluster}_${kind}_$n
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 906 "Instance $name exists already."
      }
      set inst [odb::dbInst_create $block $master $name]
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {$tie_net eq "NULL" || $tie_load + [llength $inputs] > $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie_count]
        set tie_net [odb::dbNet_create $block spare_${cluster}_low_$tie_count]
        if {$tie eq "NULL" || $tie_net eq "NULL"} {
          utl::error FLW 906 "Tie cell or net spare_${cluster}_tie_$tie_count exists already."
        }
        [$tie findITerm L] connect $tie_net
        lappend cells $tie
        lappend tie_nets $tie_net
        incr tie_count
        set tie_load 0
      }
      foreach iterm $inputs {
        $iterm connect $tie_net
      }
      incr tie_load [llength $inputs]
      lappend cells $inst
    }
  }

  # Starting places on a grid around the centre, each tie cell just ahead of its spares. The
  # stage then legalizes them into the nearest free sites.
  set columns 6
  set lines [expr {([llength $cells] + $columns - 1) / $columns}]
  set pitch_x [expr {round(1.5 * $units)}]
  set pitch_y [expr {round(0.54 * $units)}]
  set index 0
  foreach inst $cells {
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns}]
    $inst setLocation [expr {round($x + ($column - ($columns - 1) / 2.0) * $pitch_x)}] \
      [expr {round($y + ($line - ($lines - 1) / 2.0) * $pitch_y)}]
    $inst setPlacementStatus PLACED
    incr index
  }

  # Repair steps may resize or remove cells that drive nothing, so the spares, their tie cells
  # and nets are kept as they are. A metal-only change clears this on the cells that it takes,
  # since a dont_touch cell can't be reconnected.
  foreach object [concat $cells $tie_nets] {
    $object setDoNotTouch 1
  }
  lappend spare_cells {*}$cells
  utl::info FLW 907 "Spare cluster $cluster: [expr {[llength $cells] - $tie_count}] spares and $tie_count tie cells at $x_um $y_um um."
}

utl::info FLW 908 "[llength $spare_cells] spare and tie cells added."
