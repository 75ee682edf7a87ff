# mend the markers that detailed routing left, and stop if any stays
set left [finish_route]
if {$left} {
  error "$left router markers are left"
}
