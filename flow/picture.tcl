# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply grid or the taps
set height [expr {[[[ord::get_db_block] getBBox] getDY] / 1000.0}]
save_image -resolution [expr {$height / 1200}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(PICTURE)
puts "picture: $::env(PICTURE)"
