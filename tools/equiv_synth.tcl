# gatesyn tools/equiv_synth.tcl STAGES THREADS NETLIST SDC RTL...
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

# SYNTHESIS WITH STAGES
# The synthesis script runs unchanged, so its netlist matches the flow's byte for byte and the inner stages that
# guide the equivalence proof belong to it. Its synthesize call gets the stages folder here.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::stages {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
