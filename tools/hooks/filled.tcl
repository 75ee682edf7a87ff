# fill must not break spacing to the routed wires
set left [finish_route]
if {$left} {
  error "$left router markers are left after fill"
}
