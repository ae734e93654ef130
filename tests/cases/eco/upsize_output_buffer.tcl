# Example edit for the ECO stage: the buffer on tone_out_valid is made twice as strong

set block [ord::get_db_block]
set driver ""
foreach iterm [[$block findNet tone_out_valid] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  utl::error FLW 884 "tone_out_valid has no driving cell."
}
set master [[$driver getMaster] getName]
if {![regexp {^BUFx(\d+)(_.*)$} $master all size flavour]} {
  utl::error FLW 885 "[$driver getName] is a $master, not a buffer."
}
set stronger [[ord::get_db] findMaster BUFx[expr {2 * $size}]$flavour]
if {$stronger eq "NULL"} {
  utl::error FLW 886 "No buffer twice as strong as $master."
}
$driver swapMaster $stronger
utl::info FLW 887 "[$driver getName]: $master to [$stronger getName]"
