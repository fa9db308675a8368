# The scan flop that replaces a plain flop of the same drive and flavour, or an empty string.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    return SDF$edge${drive}_$flavour
  }
  return ""
}
