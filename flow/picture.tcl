# Pictures of one stage, drawn from its DEF: layout, supply grid and, once placed, wiring demand

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set stem [file normalize $::env(PICTURE_STEM)]

# The die is 4:1, so 2,000 pixels across keep a row of cells about one pixel high.
# The README's small picture asks for fewer.
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Layout
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  ${stem}_layout.png

# Supply grid
save_image -width $width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  ${stem}_grid.png

# Wiring demand (RUDY), which needs placed cells
if {$::env(PICTURE_DEMAND)} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} 1} \
    ${stem}_rudy.png
}
