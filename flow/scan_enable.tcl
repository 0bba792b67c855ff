# The functional SDC holds scan_en at 0, which leaves its net of 13,000
# loads unbuffered and the shift paths untimed in every repair. The repairing
# stages free it, so that repair_design buffers it and hold repair covers the
# chains; sign-off holds it by case analysis in each mode.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
