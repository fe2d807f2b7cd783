# Flavours in SETUP_ONLY_VTS are kept from every step but setup repair, which
# takes them only on the paths that it cannot mend otherwise. Flops, latches,
# clock gates and delay cells of these flavours stay out of it too.
set ::setup_only_cells {}
foreach vt [setting SETUP_ONLY_VTS] {
  foreach cell [get_lib_cells */*_ASAP7_75t_$vt] {
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} [get_name $cell]]} {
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
