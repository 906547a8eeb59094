# sign-off's extraction: the kit's rules at nominal with the technology LEF's cut resistances, and the slow and
# fast corners as the same parasitics with 1.12 and 0.88 times the capacitance
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
# the layout is read from a DEF, because a routed database keeps the flow's via resistance of 2 ohms a cut, a
# tenth of the technology LEF's
read_def $::env(EXTRACT_DEF)

# the kit's minimum and maximum rules for open tools gave 2.4 times the calibrated capacitance, so the calibrated
# nominal rules serve every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set stem $::env(EXTRACT_SPEF)
write_spef ${stem}_typ.spef
set file [open ${stem}_typ.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
    error "extract: no capacitance unit of 1 PF in ${stem}_typ.spef"
  }
  set file [open ${stem}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
