# Drives the output port registers of the unit named by the first argument
# from every flop of the unit, and gives the port's width to the harness as
# REGISTER_BITS. The flops are read from the elaborated unit, so a register
# added to the RTL is checked with no change here. Latches are left out, since
# they are the clock-gate cells' own.
set unit [lindex $argv 0]
set text [yosys tee -q -s result.string dump $unit/t:\$*ff*]

set parts {}
set bits 0
set flops 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*parameter \\WIDTH ([0-9]+)$} $line -> width]} {
    incr bits $width
    incr flops
  }
  if {[regexp {^\s*connect \\Q (.*)$} $line -> signal]} {
    foreach {whole name index} [regexp -all -inline {([\\$]\S+)( \[[0-9:]+\])?} $signal] {
      lappend parts "$name[string trim $index]"
    }
  }
}
if {$flops == 0} {
  error "no flop found in $unit"
}

yosys add -output registers $bits $unit
yosys connect -set registers [join $parts ,] $unit
yosys verilog_defines -DREGISTER_BITS=$bits
puts "registers of $unit: $flops flops, $bits bits"
