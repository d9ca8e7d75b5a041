# M2 end caps on the V1 arrays of the strap stacks
# The kit's M2_M1 rule gives the stacks' M2 only 2 nm past the outer V1
# cuts. The deck asks for 5 nm of M2 beyond a cut's end before a signal via
# may come within 23 nm of it (V1.S.2 to V1.S.4), and the router knows only
# the plain 18 nm cut spacing. Each V1 array's M2 is therefore drawn 7 nm
# past its outer cuts, which keeps the extra metal inside the strap's width.
set stack_m2_cap 7

set block [ord::get_db_block]
set capped 0
foreach via [$block getVias] {
  if {![string match via1_2_* [$via getName]]} {
    continue
  }
  set params [$via getViaParams]
  $params setXTopEnclosure $stack_m2_cap
  $via setViaParams $params
  incr capped
}
if {$capped == 0} {
  flow_fail "no V1 arrays in the power grid"
}
puts "stack caps: $capped V1 array vias drawn with $stack_m2_cap nm of M2 past the outer cuts"
