# Router check of the filled layout

# Count the router's markers afresh, fill and taps included
detailed_route -check_only -output_drc $::results/route_drc_final.rpt
puts "hook: router check written to $::results/route_drc_final.rpt"
