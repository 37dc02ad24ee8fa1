# global route parasitics
# The slow corner takes the layer and via values fitted to extraction
# (flow/layer_rc.tcl), so that setup repaired here holds after routing. The
# fast corner keeps the platform's values, because the fitted resistance
# slows the long scan enable wires there and would make their hold look
# better than it is.
set file [open [file join [file dirname [info script]] layer_rc.tcl]]
foreach line [split [read $file] "\n"] {
  if {[string match "set_layer_rc *" $line]} {
    {*}$line -corner slow
  }
}
close $file
