# Flavours in SETUP_ONLY_VTS are kept from every step but setup repair, which
# takes them only on the paths that it cannot mend otherwise.
set ::setup_only_cells {}
foreach vt [setting SETUP_ONLY_VTS] {
  foreach cell [get_lib_cells */*_ASAP7_75t_$vt] {
    if {![regexp {^(DFFHQx4|DFFLQx4|HB1xp67|HB2xp67)_} [get_name $cell]]} {
      lappend ::setup_only_cells $cell
    }
  }
}
if {[llength $::setup_only_cells] > 0} {
  set_dont_use $::setup_only_cells
}

proc repair_setup {args} {
  if {[llength $::setup_only_cells] > 0} {
    unset_dont_use $::setup_only_cells
  }
  repair_timing -setup {*}$args
  if {[llength $::setup_only_cells] > 0} {
    set_dont_use $::setup_only_cells
  }
}
