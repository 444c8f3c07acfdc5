# Technology LEF resistances

# Put the technology LEF's resistances back on every metal and cut layer
# The platform's wire values, which each layout step sets, stay in the database's technology and would
# otherwise give Metal1 1.37 ohm a square and every via cut 2 ohm, a tenth of the LEF's 20.
proc restore_lef_resistance {caller} {
  set tech [[ord::get_db] getTech]
  set stream [open $::env(TECH_LEF)]
  set lef_lines [split [read $stream] "\n"]
  close $stream
  set lef_layer ""
  set restored 0
  foreach line $lef_lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line whole name]} { set lef_layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line whole name] && $name eq $lef_layer} { set lef_layer "" }
    if {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line whole value]} {
      set layer [$tech findLayer $lef_layer]
      if {$layer eq "NULL" || $layer eq ""} { error "$caller: layer $lef_layer of the LEF is not in the database" }
      puts [format "%s: %s resistance %.4g, was %.4g" $caller $lef_layer $value [$layer getResistance]]
      $layer setResistance $value
      incr restored
    }
  }
  if {$restored == 0} {
    error "$caller: no layer resistance read from $::env(TECH_LEF)"
  }
}
