# Picture of the routed layout for the README

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and the clock tree's wires. Signal wires cover the
# whole block at this size, and the grid and fill hide the rest.
set options {Nets/Power false Nets/Ground false Nets/Signal false Instances/Physical/* false}
set width 800

# Only the cells whose names match LAYOUT_CELLS, where it is given, beside the macros and
# without the clock wires, at twice the width so that single cells show
if {[info exists ::env(LAYOUT_CELLS)] && $::env(LAYOUT_CELLS) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    set shown [[$inst getMaster] isBlock]
    foreach pattern $::env(LAYOUT_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        set shown 1
      }
    }
    if {!$shown} {
      odb::dbInst_destroy $inst
    }
  }
  lappend options Nets/Clock false
  set width 1600
}

set arguments {}
foreach {option value} $options {
  lappend arguments -display_option [list $option $value]
}
save_image -width $width {*}$arguments $::env(LAYOUT_PICTURE)
