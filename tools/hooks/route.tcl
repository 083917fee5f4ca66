# Router clean-up after detailed routing

# Mend the markers that the last iterations left
set ::route_markers [finish_route]
puts "hook: $::route_markers router markers left after finish_route"
