# Bad input for the LEF check: damages a copy of the hand-off LEF
# Environment: CASE_IN, CASE_OUT

set channel [open $::env(CASE_IN)]
set lef [read $channel]
close $channel

# Outline one row taller than the die
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef line width height]} {
  error "no SIZE in $::env(CASE_IN)"
}
set lef [string map [list $line "SIZE $width BY [format %.2f [expr {$height + 3.78}]] ;"] $lef]

# est_valid on Metal3 in place of Metal4
regexp {  PIN est_valid\n.*?  END est_valid\n} $lef pin
set lef [string map [list $pin [string map {Metal4 Metal3} $pin]] $lef]

# TopMetal1 left free
regsub {    LAYER TopMetal1 ;\n(      RECT [^\n]*\n)+(  END\nEND hpd)} $lef {\2} lef

# Metal4 covered whole, pins included
regsub {    LAYER Metal4 ;\n(      RECT [^\n]*\n)+} $lef "    LAYER Metal4 ;\n      RECT 0 0 $width $height ;\n" lef

set channel [open $::env(CASE_OUT) w]
puts -nonewline $channel $lef
close $channel
