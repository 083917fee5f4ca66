# Failing paths after placement

# List each failing register or port with where its time goes, for the RTL owners
report_failing_paths -format tsv -max_count 200 -file $::results/place_failing.tsv
puts "hook: failing paths in $::results/place_failing.tsv"
